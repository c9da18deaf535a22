================
Motion estimator
================

``motion_estimator`` is a pyramid phase-correlation motion estimator, hardened
as one ASAP7 macro for a column of four instances in a camera SoC.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
