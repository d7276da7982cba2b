===============================
XCOR correlator chip documents
===============================

XCOR is the 32-receiver complex one-bit cross-correlator of a small-satellite
aperture-synthesis radiometer, built in the IHP SG13G2 PDK.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
