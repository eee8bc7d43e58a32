# Congestion of the full run 5 netlist

The netlist of full run 5 (commit af3f897, every unit in place, 59,839 LUT4
after packing) was placed again with the committed settings (`--placer static`,
seed 1) and routed with router2 and `--router2-heatmap`, which writes the
overused wires per tile after every iteration. The placement was written with
`--no-route` in a run of its own (one thread) and read with
`python3 flow/congestion.py placed.json --heatmap h_congestion_by_coordinate_5.csv`.
The heatmap run placed the same netlist with the same seed on four threads.
The two placements were not compared cell by cell, so the attribution of hot
tiles to units assumes that they agree.

## Router2

Overused wires fell quickly and then stalled, as in the run-5 trial:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 9 | 11 |
|---|---|---|---|---|---|---|---|---|---|
| Overused wires | 91,542 | 57,341 | 38,687 | 29,009 | 24,251 | 22,329 | 21,538 | 21,305 | 22,569 |

The run was stopped after iteration 11 (about 70 minutes). Slice input wires
(`WIRE_TYPE_SLICE`, 405,961 uses) and the length-2 wires (`H02` 124,154,
`V02` 124,996) carry most of the use.

## Where the placer put the logic

The static placer spread the design over 10,448 PFU tiles, which is every
tile of the device, at 6.15 LUT4 and 5.22 flip-flops per used tile. Run 4, which
routed in 33 minutes, used 8,952 tiles at 5.17 LUT4. Tiles packed with 7 or 8
LUT4:

| Unit | LUT4 | FF | PFU tiles | LUT4 per tile | FF per tile | Tiles with 7 or 8 LUT4 |
|---|---|---|---|---|---|---|
| core.match | 14,207 | 16,314 | 3,405 | 5.81 | 6.14 | 54 % |
| layers (stub links) | 13,591 | 5,898 | 2,401 | 6.67 | 4.07 | 70 % |
| core.fit.duplicates | 8,521 | 7,173 | 1,413 | 6.90 | 5.99 | 73 % |
| core.stubs | 6,910 | 6,039 | 1,873 | 6.04 | 5.60 | 56 % |
| core.fit (fitters, writer) | 5,099 | 9,142 | 1,832 | 6.31 | 6.71 | 63 % |
| spy | 4,065 | 2,987 | 913 | 6.05 | 4.25 | 58 % |
| host | 3,560 | 1,866 | 663 | 6.32 | 4.54 | 63 % |
| registers | 3,292 | 2,066 | 839 | 6.35 | 4.76 | 65 % |
| flash | 2,227 | 1,547 | 467 | 5.88 | 4.24 | 52 % |

A third of the tiles hold two or more control sets (2,857 with two, 852 with
three, 182 with four).

## Hot regions

The hottest tiles form one band from X 65 to 93 and Y 29 to 38, over the
multiplier row at Y 34:

```
X | Y | congestion | LUT4 in 3x3 | units in 3x3
91 | 32 | 52 | 72 | registers 63, core.fit 31, clocks 11
89 | 29 | 50 | 72 | registers 72, core.fit 38, layers 6
67 | 30 | 50 | 68 | core.fit 77, registers 37, core.stubs 4
65 | 31 | 50 | 66 | core.fit 113, registers 12, core.stubs 2
70 | 35 | 45 | 47 | core.fit 94
```

Charged to units by their share of each tile, the overuse falls on the fit
unit (20.8 %), the match unit (16.6 %), the stub links (13.7 %), the register
file (12.2 %), the stub path (10.5 %) and the duplicate removal (7.4 %). The
most congested nets are the fitters' `start` and `phase` controls, the fit
writer's `write_data` and `write_word`, the register bus address and the core
resets.

The fitters are the clearest cause. Their 80 multipliers were placed over all
three multiplier rows (Y 10, 34 and 58) and from X 4 to X 119, and their
constant RAMs over the block RAM rows at Y 22, 46, 70 and 82, so each fitter's
operand and control buses cross most of the die. The register file, with its
33 counters and 1,400-LUT4 read multiplexer, was placed beside them.

## What followed

* Repeated work was removed first: the shared eye scan (link 14,092 to 9,418
  LUT4 equivalents), the register-file counters in block RAM (3,318 to 1,831)
  and the rebuilt duplicate removal (8,259 to 4,383). See runs/resources.md.
* constraints/floorplan.txt keeps each fitter's 20 multipliers and 11
  constant RAMs on one half of a multiplier row and the block RAM row beside
  it, loaded by flow/floorplan.py before placement, and the fitter's logic
  follows them. A first table that bound every cell of each fitter (about
  3,400 cells a region) kept the static placer's strict legaliser busy for
  more than 30 minutes on the netlist of commit 7b47114, so it was stopped and
  the regions were cut back to the multipliers and block RAMs.

## Not checked

The heatmap of the changed netlist was not taken. The density figures charge
unnamed packer cells to the main unit of their tile.
