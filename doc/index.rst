Sealane-TMU
===========

Sealane-TMU is the multisample compressed-color sampler of a GPU texture
unit, one flat ASAP7 block at 1.06 GHz. These documents describe it.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration
   eco
