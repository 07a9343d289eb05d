Remora-ACC
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   reset_tests
   release
