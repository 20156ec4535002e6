Kasungu-BJE
===========

Kasungu-BJE is a band and range join engine in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
