top-place-11: the storage at 21.6 um with the result pins by bit
================================================================

Placement only, from the floorplan at commit ``63154ce`` with the merge's
storage at 21.6 um and its control flip-flops at 76.14 um (as in
top-route-5), on the synthesis of top-route-6. The question: does a taller
band under the storage thin out the two dense bins of top-route-6?

It does not. The densest 5 um bins of the hub lie at the same x, one bin
higher, and are denser:

.. list-table::
   :header-rows: 1

   * - Bin (um)
     - top-route-6 (storage at 16.2 um)
     - top-place-11 (storage at 21.6 um)
   * - x 105 to 110
     - 927 pins, cell use 0.65 (y 10 to 15)
     - 1,032 pins, cell use 0.72 (y 15 to 20)
   * - x 35 to 40
     - 790 pins, cell use 0.54 (y 10 to 15)
     - 962 pins, cell use 0.68 (y 15 to 20)

The crowding follows the select lines' buffer trees, not the band's height,
so the committed flow keeps the storage at 16.2 um. The run was not taken
further.
