Guaviare-TNR
============

Guaviare-TNR is the temporal denoiser of the headset's passthrough path, one
flat ASAP7 block at 1.1 GHz with ten SRAM macros. It blends each camera pixel
with the previous frame's denoised history, read at the source coordinate
that the warp unit supplies, and writes the new history back to memory.

.. toctree::
   :maxdepth: 2

   spec
   interface
   window_proof
   design_review
   integration
   release
