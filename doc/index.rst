==================================
Lechlade-GA geometry assembler
==================================

geo_assembler reassembles the row packets of a 16-module pixel detector into
eight-row bands and resamples them onto the 256 x 256 lab grid by bilinear
interpolation. It is one ASAP7 block with one layout for full rate (1,062.5 MHz),
reduced rate (625 MHz) and scan shift.

The block is described in the documents below.

============================  =================================================================
Document                      Content
============================  =================================================================
geo_assembler specification   function, formats, row tracker and its protocol model, pipeline,
                              clocks, resets, floorplan, power and scan
geo_assembler interface       ports, budgets, registers and the outcome of requests that meet
geo_assembler integration     clocks, resets, rate switch, budgets, pins, power and scan at the
                              chip
geo_assembler design review   review findings, their fixes and the tests that cover them
============================  =================================================================
