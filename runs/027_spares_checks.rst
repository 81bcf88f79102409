Run 27: the project's checks on the base with spare cells
==========================================================

``make slice views-slice top views-top``, the same for the derivative, and
``make eco`` built all five layouts from commit 05e8cf8 (with the BUFx4 on
the slice's outputs), and the whole sign-off of the slice passed:

    SIGNOFF PASS afq_slice: 29 passed; setup +50.0 ps, hold +9.8 ps

``make checks`` then failed in two places, and building ECO 1 on the
derivative of the next layout failed in a third:

    coupling-bound: fail margin: afq_slice fast func hold 2.8 ps under the bound, below the margin of 5 ps
    coupling-bound: fail margin: flat fast func hold 2.9 ps under the bound, below the margin of 5 ps
    check-top-floorplan: fail spare_register_port: 1 groups within 20 um of the state register at (133.37, 101.83) um (at least 2): spare_5 8.08
    Error: eco.tcl, 176 eco: _07209_ has wire on M6, which must not change

Every other check passed on all four tops, the revised ones included: flat
timing in both modes, clock checks, cell mix, scan shift through the 8
chains and the four-state run.

**Crosstalk bound in the slice.** The slice's hold at FF was +9.7 ps
grounded and +2.8 ps with no coupling counted, on
``u_fifo.write_desc[30]`` into ``u_fifo.u_fifo_mem1.u_macro/wdata_in[30]``;
the next endpoints were further write data pins at +7.4 to +9.6 ps. The
SRAMs' write buses run side by side into each macro, and with the slice's
new layout a neighbour switching the same way took 6.9 ps from them. The
slice's repair met hold with its 10 ps margin on the estimate, which counts
coupling as capacitance to ground. Fix (commit ff7bb3d): the layout's
constraints give the SRAMs' clock pins 8 ps more hold uncertainty, so the
repair leaves their inputs 18 ps. On the rebuilt slice the bound read
+9.7 ps (grounded +10.6 ps), for 135 more hold buffers (9 um2).

**Register port spares in the derivative.** The top's placement counted
the groups near the state register at the grid's points, before the
groups were stepped past taps and before legalization. Two points lay
within 20 um, but the second group ended 20.5 um away. Fix (commit
66caf01): the groups are counted as placed, within 17 um, and a group of
its own goes beside the register for each one short of two. With the
slice of commit ff7bb3d both tops got one such group (39 and 24 groups).

**ECO 1 on the derivative.** The quantum request's next-state net runs 36
um from its AND3 driver to the register, and the router had taken 30 um of
it on M6. ECO 1 gives the net three new pins, the router routes it again
whole, and its M6 wire would have changed; the script stops on such a net.
Keeping the net's old wire and routing only the new branch was tried: the
router still routed the net again whole, and the change report showed M6
changed on one net. Fix (commit 66caf01): the base routes the register
port's next-state nets and the revision cells' nets (217 at each top) on M2
to M5, so that a change at the port never meets M6.
