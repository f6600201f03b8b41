Vanuatu-DSB
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   clocking
   floorplan
   rebanking
   integration
   design_review
   verification
