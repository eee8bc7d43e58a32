# Full run 13: design 1.2 again, on a newly installed machine

Command: `git clone` of commit 83c4fce, then `make full` (seeds 1 to 4, seed 1
committed, and the fallback image, side by side), on a newly installed
machine (Debian 13, Yosys 0.69, nextpnr-ecp5 0.11.1). The RTL, pin
constraints, crossing rules and flow are those of full run 12 (commit
889a3ed); the commits between change tests, documents and run records. The
run checks that `make full` rebuilds the image from committed files alone on
another machine.

## Result

The figures that full run 12 records came out again, seed for seed: clk_core 134.43,
125.88, 106.73 and 139.45 MHz, clk_host 124.24, 113.58, 124.05 and
131.03 MHz, clk_link_left 134.08 to 155.76 MHz, clk_link_right 142.25 to
148.61 MHz, hold passing on every clock (worst 0.15 ns; seed 1's worst hold
paths are those that run 12 records), the link phase at 0.34 to 0.36 ns, 1,555,
1,556, 1,556 and 1,554 of 1,557 crossings with the same seven probe-toggle misses
(1.15 to 1.89 ns against 1.0 ns),
every net routed, and the fallback passing every check with clk_host at
140.96 MHz. The placement picture runs/full-13.png is byte for byte that of
run 12 (MD5 a66586d5...). `make full` failed on the same clock and crossing
misses and assembled the bitstream of seed 1 and the 16 MB flash image:

```
full: seed 1, rc=2 seconds=1896
full: seed 2, rc=2 seconds=2342
full: seed 3, rc=2 seconds=1734
full: seed 4, rc=2 seconds=1935
full: fallback, rc=0 seconds=155
full: bitstream build/full/l1tf.bit
full: flash image build/full/flash.bin
full: FAIL, seeds 1 2 3 4, reports in build/full/seed*/
```

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| SA placement, s | 438 | 509 | 468 | 487 |
| Router1, s | 908 | 1,272 | 718 | 909 |
| Whole place and route, s | 1,896 | 2,342 | 1,734 | 1,935 |

The times are about twice those of run 12, because CI and full-length run F
(eight simulations) ran on the same 15 cores at the time.

MD5 of the outputs, for a later rebuild to compare with:

```
94d9ce5dfa3cf950fcf8804183bb10d1  l1tf.bit
bbe33e4ef3cd62ed64aea9281941e9d7  fallback/fallback.bit
fde84be3427dc68e22ea4a7b21665118  flash.bin
```

Run 12 recorded no checksums, so the bitstreams were compared only through
the figures and the placement picture.
