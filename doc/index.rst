======================
Merge-candidate engine
======================

.. toctree::
   :maxdepth: 1

   plan
   interface
   integration
   design_review
   verification
   release-1.0
   release-1.1
