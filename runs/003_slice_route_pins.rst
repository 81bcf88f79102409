Run 3: slice routing at the macro pin edges
===========================================

The first detailed route of the slice ended with 622 violations, all on M4
at the pin edges of ``u_fifo_mem0`` and ``u_fifo_mem3``: 231 spacing, 131
end-of-line, 101 end-of-line keep-out, 79 corner spacing and 77 shorts.
Extraction then refused the layout (RCX-0577).

On those two macros an M5 track crosses the 24 nm pins, so the router dropped
a via into each pin, and its M4 pad came within 23 nm of the macro's own
supply straps. A via-4 blockage along every macro's pin edge keeps the
router's access on M4. The next route converged 1,301, 257, 87, 30, 15, 0.

A cleaner fix is to place each macro so that its pin edge keeps one offset
from the M5 tracks, which the floorplan does not yet do.
