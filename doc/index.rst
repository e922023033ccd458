==================================
Lechlade-GA geometry assembler
==================================

geo_assembler reassembles the row packets of a 16-module pixel detector into
eight-row bands and resamples them onto the 256 x 256 lab grid by bilinear
interpolation. It is one ASAP7 block with one layout for full rate (1,062.5 MHz),
reduced rate (625 MHz) and scan shift.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
