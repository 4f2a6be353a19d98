Dillane-L1
==========

Dillane-L1 is the virtually tagged L1 data cache of one compute shader core,
64 KB in four banks, closed in ASAP7 at 1.06 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   budgets
   protocol_models
   integration
   design_review
