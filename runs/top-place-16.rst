top-place-16: the top's floorplan on the lane's floorplan views, and a second build of the placed top
=====================================================================================================

Two questions, on the top of commit ``ac30c50`` as the release build placed
it (``make signoff`` from a clean checkout, its lane byte for byte that of
lane-route-4).

Does the top's floorplan need the placed lane?
----------------------------------------------

The top's database, floorplan, grid and pin placement (``do-1_synth``,
``do-floorplan``, ``do-3_1_place_gp_skip_io``, ``do-3_2_place_iop``) were
run again in a work folder of their own with the lane's floorplan views
(its floorplan LEF and slow Liberty, the latter also in place of the fast
one) instead of the placed lane's. The databases are the same byte for
byte as the release build's:

.. list-table::
   :header-rows: 1

   * - Database
     - sha256, floorplan views
     - sha256, release build (placed views)
   * - ``1_synth.odb``
     - ``a11f9a53552a``
     - ``a11f9a53552a``
   * - ``2_floorplan.odb`` (also ``3_2_place_iop.odb``)
     - ``df136f2a8cbd``
     - ``df136f2a8cbd``

The two LEFs of the lane are the same file; these stages read the lane's
outline and pins and no timing of it.

Branch ``ci-floorplan`` (commit ``822a951``) builds them so
(``make top-floorplan``), after the netlist and on the floorplan views,
and global placement on the placed views; global placement refuses to run
if the two LEFs differ. The test command starts ``top-floorplan`` beside the
lane's global placement and placement, where it ran the netlist alone
before.

Does a second build place the top the same?
-------------------------------------------

``make top-place`` from a fresh clone of that branch, with the release
build's lane copied in (every lane stage reported its inputs unchanged),
gave the release build's databases byte for byte:

.. list-table::
   :header-rows: 1

   * - Database
     - sha256, both builds
     - Step time, this build (four threads, beside the release build's router)
   * - ``3_3_place_gp.odb``
     - ``2b73f03672fa``
     - 7 min 49 s
   * - ``3_4_place_resized.odb``
     - ``d5d4964f955c``
     - 2 min 28 s
   * - ``3_place.odb``
     - ``00b47e17520e``
     - 4 min 7 s

The whole ``make top-place``, netlist included, took 20 min 13 s.

The test command from a fresh clone of the branch, with an empty home and
``CI_CORES=6``, beside the release build's routing, ECO stage and sign-off,
passed 13 of 13 steps in 81 minutes. Its step times (the top's netlist and
floorplan 437 s, its placement 1,136 s) are slowed by the release build
beside it and do not measure the chain.

Not done
--------

- The test command's time at 12 cores with this change was not measured.
  From the step times of the last test run at six cores and of the
  release build, the top's synthesis, floorplan and pin placement (about
  280 s) leave the longest chain, and the top's netlist and floorplan
  (about 380 s) now run beside the lane's global placement and placement
  (about 240 s), which lengthens that part by about 140 s: the chain
  shortens by about 140 s. The aim of 20 minutes is still not met.
