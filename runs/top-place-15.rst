top-place-15: global placement of the top repeats
=================================================

Runs of the top's global placement step (``do-3_3_place_gp``) from one
database, ``3_2_place_iop.odb`` of a CI build (md5 ``2e9de195``), each in a
work folder of its own, compared by instance count and by a hash of every
instance's name, master, location and orientation.

With the flow as it was, two runs at one thread differ as two runs at four
threads did: 59,706 and 59,784 instances, and of the 56,990 cells in both,
32,651 at different places and 990 on another master. The logs part at the
first line of the initial placement::

   [InitialPlace]  Iter: 1 conjugate gradient residual ...

A replay of the step that writes every instance after each part shows the
difference before the placer starts, in the hook ``flow/top/route.tcl``:
65 of the 3,283 beat gates that it fixes in their bit's column
(``FLW-0580``) are packed in another order. The hook ordered each front of
its search with ``lsort -unique`` on odb net handles, whose text is the
object's memory address, so the order changed from run to run. The timing
repair inside global placement then magnifies the difference, since its
buffers follow where the cells already are.

The hook now orders each front by database id. Four runs with it, two at
one thread and two at four, give the same database (md5 ``ac5fdad1``,
59,867 instances), and their logs match but for their paths.

.. list-table::
   :header-rows: 1

   * - Runs
     - Instances
     - Same database
     - Step time
   * - two at one thread, before the fix
     - 59,706 and 59,784
     - no
     - 368 to 381 s
   * - two at one thread and two at four, with the fix
     - 59,867
     - yes
     - 368 to 381 s at one thread, 388 to 396 s at four (on two cores)

Earlier runs at four threads on free cores took 363 to 373 s, so the
threads buy little here. The fix changes the top's placement against every
earlier build; top-route-9 is still on the placement of top-route-7.

The lane was checked the same way: two builds from commit ``08e777f``,
side by side at the lane's four threads, gave byte-identical databases at
every stage from synthesis through the clock tree (``3_place.odb`` sha256
``832b2c0e``, ``4_cts.odb`` ``c0cf494e``), equal to those of the build
in use. Their logs differed in one line only, where the scan port buffer
was logged by its handle; it is now logged by its master's name. Routing
was not repeated.
