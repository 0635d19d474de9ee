=====================
Counting core
=====================

The counting core of a 384-channel photon-counting CT readout ASIC in sky130,
with four ``strip_group`` partitions under the top ``count_core``, in speed
grades of 75 MHz and 82.5 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   floorplan
   integration
   budgets
   design_review
