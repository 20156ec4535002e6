top-place-4: merge FIFO control held in the hub
===============================================

The flow of top-place-3 with the 104 control flip-flops of the eight merge
FIFOs (ready, fill, read pointer) held together in the hub during global
placement and released to the legalizer afterwards::

   [INFO FLW-0512] 104 merge FIFO control flip-flops held in the hub
   global place report_worst_slack: worst slack max -8.25
      -8.2  1  5  3  s_probe_tvalid -> u_dispatch/s_probe_tready
   detailed place report_worst_slack: worst slack max 15.17
   detailed place report_tns: tns max 0.00

.. image:: top-place-4.png
   :width: 240

.. list-table::
   :header-rows: 1

   * - Run
     - WNS after detailed placement (ps)
     - TNS (ns)
   * - top-place-3
     - -255.8
     - see record
   * - top-place-4
     - +15.2
     - 0

The merge loop no longer appears among the failing paths. 43,558 cells,
23.0% SLVT, 150,588 um2 with the lanes. The floorplan check passed and the
gate rejected its damaged inputs. Hold is not judged before the clock tree.
Not run: clock tree, routing, DRC, IR.
