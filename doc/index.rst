Nagaland-TSE
============

Nagaland-TSE is the indexed trace search engine of a deep-memory protocol
analyzer, built in IHP SG13G2 as one top level holding four copies of a
hardened slice.

.. toctree::
   :maxdepth: 1

   interface
   plan
   clocking
   floorplan
   integration
   release
   design_review
