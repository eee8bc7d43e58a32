Floorplan
=========

The LFE5U-85F has its logic in PFU tiles from X 2 to 124 and Y 2 to 93. Three
multiplier rows sit at Y 10, 34 and 58, with 52 MULT18X18D sites each, and
four block RAM rows at Y 22, 46, 70 and 82, with 52 DP16KD sites each. Both
kinds of row run the whole width, with a gap near X 65. The I/O banks of the
stub links are on the left and right edges, and the SDRAM and the PHY use the
top and bottom (doc/pins.rst).

Most of the design is placed freely by nextpnr's static placer. The flow
constrains only what the congestion map and the placement asked for, so that
the placer keeps its freedom everywhere else.

Regions
-------

``flow/floorplan.py`` runs before placement (``nextpnr-ecp5 --pre-place``) in
``make pnr`` and ``make pnr-fallback``. It reads ``constraints/floorplan.txt``,
where each line names a region, its corners in tile coordinates, the cell
types it binds and the prefix of the cells' hierarchical names. A cell whose
name starts with the prefix and whose type is listed is bound to the region.
Cells that the packer made (carry chains) are matched by the name of the net
that they drive.

===========  ===============  ======================  ===========================================
Region       Tiles            Cells                   Reason
===========  ===============  ======================  ===========================================
fitter0      X 2-64, Y 22-40  fitter 0, MULT18X18D    multipliers on the left half of the Y 34
                              and DP16KD              row, constant RAMs in the Y 22 row
fitter1      X 66-124,        fitter 1, same types    right half of the same rows
             Y 22-40
fitter2      X 2-64, Y 46-64  fitter 2, same types    left half of the Y 58 multiplier row,
                                                      constant RAMs in the Y 46 row
fitter3      X 66-124,        fitter 3, same types    right half of the same rows
             Y 46-64
===========  ===============  ======================  ===========================================

Each fitter region holds 26 multiplier sites for a fitter's 20 and 28 block RAM
sites for its 11. The fitter's logic, about 1,100 LUT4 and 2,300 flip-flops,
is not bound. It follows its multipliers and RAMs, because nearly every net
of the fitter reaches one of them.

Without the regions, the placement of the full run 5 netlist spread each
fitter's multipliers over all three multiplier rows and from X 4 to X 119,
and its constant RAMs over all four block RAM rows. The router's congestion
map then showed its hottest band over the Y 34 row, on the fitters and the
register file beside them (runs/congestion.md). A first table that bound every
cell of each fitter held the placer's strict legaliser for more than
30 minutes, so only the multipliers and RAMs are bound.

In full run 7 the right side's probe toggle and its falling-edge sampler were
placed ten tiles apart, and the toggle reached the sampler in 1.48 to 2.12 ns
on all four seeds against the 1.0 ns that decides the link clock phase. Two
tables bound the phase detectors to regions: every cell of each detector
(about 120) in an 11 by 11 tile box, and only the toggle and its two samplers
in a 4 by 4 box. With either, the static placer's strict legaliser ran for
more than seven minutes without finishing on all four seeds of full run 8, as
it had with every fitter cell bound, while regions that bind only multipliers
and block RAMs legalise at once. So slice cells are not bound, and the probe
toggle's bound stays open. Several lines of the table may bind cells to one
region.

The fallback image has no fitters. The script finds no datapath cell there
and leaves every region empty. In the operational image a region that binds
no cell stops the run, because it means that a cell name changed.

Units left unconstrained
------------------------

The stub link receivers are tied to their banks by their I/O cells and the
edge clocks, and the placer keeps them beside the banks without a region. The
match engines sit around their pattern RAMs without one. If a later map asks
for engine regions, each engine n = 4g + e has the prefix
``datapath.core.match.group[g].unit.engine[e].unit.`` and its three pattern
RAMs are ``bank.part[0].ebr`` to ``bank.part[2].ebr`` under it. The group's
broadcast, bank write and road merge registers are
``datapath.core.match.group[g].unit.*`` outside the engines, and the hit
bitmap, sequencer and road collector are ``datapath.core.match.layer[l].*``
and the rest of ``datapath.core.match``, which should stay near the centre.

Checking a placement
--------------------

``python3 flow/congestion.py routed.json`` prints the LUT4 and flip-flop
density of each unit over the tiles that it uses, and with ``--heatmap`` the
hottest tiles of a router2 congestion map with the units placed around them.
``python3 flow/placement_png.py routed.json out.png`` draws the placement by
unit. The picture of each full run is in runs/.
