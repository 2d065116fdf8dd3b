Ubrique-LLR
===========

.. toctree::
   :maxdepth: 1

   specification
   interface
   clocking
   floorplan
   protocol
   verification
   design_review
   integration
   pins
   release
