..
   ----------------------------------------------------------------------------
   r02_first_placement.rst : first placement on the planned outline
   ----------------------------------------------------------------------------

====================================
r02 First placement, planned outline
====================================

The netlist of r01 (``WINDOW`` 32, the working tree that was committed as
4231f0b) was placed on the planned 262 x 218 um outline with 32 scan chains,
the two macro rows, the register-file column and the keep-out.

The run reached detailed placement with a worst setup slack of -19.7 ps, well
inside the 59 ps allowed at this stage. It also showed two faults. The
floorplan stood at 51% utilisation, and 54.5% of the 55,061 um2 core once
the scan flops were swapped in, against the 45% that the specification asks for to keep routing
congestion low. With the 32-row hit filters added later, the register count
rose to 22,951 and the stitch stopped because 32 chains cannot hold that many
flops at 700 a chain with the ref_clk flops on a chain of their own.

The outline was therefore recomputed from the netlist at 45% (r03) and the
chain count raised to 40. The first outline and this run remain in the
specification's derivation of the outline.
