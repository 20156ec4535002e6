top-eco-2: the ECO stage with repair on, on top-route-7 (stopped by the machine)
===============================================================================

The ECO stage (``flow/top/eco.tcl``) on the routed database of top-route-7,
with ``ECO_REPAIR = 1`` in a scratch copy of ``flow/top/eco.mk`` (the
committed stage keeps repair off), six threads. Against the extracted wires
and the flow's own SDC mode it found::

   [INFO FLW-0577] eco: setup -11.4 ps, hold -11.4 ps, 4 pins over their slew limit

and repaired, in this order:

- slew: 10 buffers on 10 nets (``repair_design -slew_margin 5``);
- setup: 85 endpoints, closed on the estimate (+8.9 ps) by resizing 29
  cells (9 up, 20 in threshold voltage) and swapping pins on 4, with no
  buffer;
- hold: 21 endpoints, 21 buffers, +5.0 ps on the estimate.

``FLW-0574``: 130 cells new, resized or moved; 233 nets went to the
detailed router.

The router did not finish its first incremental iteration. It had reached
28 GB when the kernel's out-of-memory killer ended it (``Killed process
... (openroad.bin) ... anon-rss:28104696kB``), two minutes after it had
ended the sign-off run of top-route-7 that shared the machine (19 GB), with
the DRC deck running as well. The run was not repeated, for time: the
router's first incremental iteration on the top takes about 25 minutes at
28 GB (top-eco-1), and the final stage and a sign-off run would have had to
follow. The estimate says that sizing alone closes the setup miss of
top-route-7; whether the routed result does is not known.
