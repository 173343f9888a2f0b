TMOB
====

The transactional-memory write-set overflow buffer of a server L2, one flat
block on ASAP7 at 850 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   floorplan
   integration
   verification
   model
   design_review
   release
