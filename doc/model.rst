Bit-exact model
===============

The model is a Python 3 package with NumPy in ``model/l1tf``. It simulates tracks in a
six-layer barrel, generates the pattern bank and the fit constants in ``data/``, writes the
test cases in ``tests/cases/`` and emulates the datapath bit for bit, caps and orders included.
It is the project's only source of efficiency, fake and truncation rates. Every word and file
format it reads or writes is defined in the data formats page (doc/formats.rst), and
everything it makes is deterministic from the seeds committed in its sources.

Running the model
-----------------

You run the model from the repository root with ``PYTHONPATH=model python3 -m l1tf COMMAND``,
or from ``model/`` without the path, or through make. ``python3 -m l1tf --help`` lists the
commands and ``python3 -m l1tf COMMAND --help`` their options.

=================  ===========  ================================================  ===========
Make target        Command      Result                                            Run time
=================  ===========  ================================================  ===========
model-data         ``data``     ``data/``: bank, engine files, constants, README  2 minutes
model-cases        ``cases``    ``tests/cases/``: every case and its README       6 minutes
model-rates        ``rates``    ``runs/rates.md``                                 4 minutes
model-check        ``check``    regenerates ci_short, reruns every case (CI)      5 seconds
=================  ===========  ================================================  ===========

Two more commands serve the testbenches. ``emulate CASE --out FOLDER`` reads a case's
``lanes.txt`` and ``config.txt``, runs them through the emulator and writes every derived file
to the folder, so you can rerun a case with another configuration or after editing its lanes.
``frame --event E --reset`` (or ``--late``, ``--sync-err``, ``--bad-lanes X``) prints the words
of an empty flagged frame.

The cases depend on ``data/``, so you must run ``model-cases`` after ``model-data``, and the
RTL init files that are made from ``data/`` must be regenerated after either.

Geometry
--------

The barrel has six cylindrical layers in a 3.8 T solenoid field, in the spirit of the
reference paper ("Charged Particle Tracking in Real-Time Using a Full-Mesh Data Delivery
Architecture and Associative Memory Techniques", section 2). The three inner layers are
read out by modules with short strips (PS) and the three outer layers by modules with 5 cm
strips (2S), so the outer layers measure z coarsely.

The trigger tower holds the tracks with pT above 3 GeV, 0 < η < 1, \|z0\| < 15 cm and φ0 within
2π/256 (24.5 mrad) of the tower centre. Each layer's local range contains the tower's tracks at
their largest bend, plus a margin of 2 mrad in φ and four times the z resolution in z. A stub
outside its layer's range is not sent.

=====  ======  ===========  =============  ==============  ===========  =============
Layer  Radius  φ range      φ superstrip   φ unit          z range      z superstrip
=====  ======  ===========  =============  ==============  ===========  =============
0      23.0    ±58.0 mrad   3.6 mrad       6.5 µm          −15 to 42    7.2 cm
1      35.7    ±82.1 mrad   5.1 mrad       14 µm           −15 to 57    9.0 cm
2      50.8    ±110.9 mrad  6.9 mrad       28 µm           −15 to 75    11.3 cm
3      68.4    ±144.5 mrad  9.0 mrad       48 µm           −21 to 101   15.3 cm
4      88.6    ±183.3 mrad  11.5 mrad      79 µm           −21 to 125   18.3 cm
5      108.0   ±220.8 mrad  13.8 mrad      116 µm          −21 to 149   21.2 cm
=====  ======  ===========  =============  ==============  ===========  =============

Radii and z ranges are in cm. The φ unit is one of the 4,096 steps of the local φ, as a
distance at the layer's radius.

========================  =============================================================
Effect                    Model
========================  =============================================================
stub resolution           30 µm in r-φ, 0.43 mm in z for PS layers, 14.4 mm for 2S layers
multiple scattering       1.5% of a radiation length per layer at normal incidence
stub inefficiency         2% per layer
vertex                    z0 Gaussian with σ = 5 cm
pile-up                   Poisson number of tracks, pT above 2 GeV falling as pT^-3,
                          φ0 over the layers' whole range, −0.4 < η < 1.4
noise                     Poisson number of stubs per layer, uniform in local φ and z
lanes                     each stub goes to one of its layer's two lanes at random,
                          60 stubs at most per lane
========================  =============================================================

Bank and constants
------------------

The bank is made from 8 million single tower tracks without stub inefficiency. Each track's
six Gray codes form a pattern, patterns are counted, and two patterns that differ only in the
pair g, g ^ 1 of one layer are merged with that layer's don't-care bit, layer by layer. The
14,336 most popular patterns are placed in decreasing popularity along the bank index. Every
slot holds a distinct pattern, and no pattern covers another. On independent tracks, 83% have
all six superstrips in one pattern and 97% fire a road (five layers or more).

The 112 constant sets are trained per sector and missing layer on 2 million tracks. The r-φ
and r-z planes are fitted apart: the parameter rows are a least-squares fit of the true
parameters on the coordinates, and the constraint rows are the principal components of the
coordinates with the smallest variance, divided by their standard deviation and scaled to
8 LSB. The parameter outputs are in these units:

======  ==============================================  ==========
Output  Quantity                                        LSB
======  ==============================================  ==========
rinv    signed curvature q/R, positive for q > 0        2^-12 1/m
phi0    azimuth at the beam line from the tower centre  2^-14 rad
cot     cot(θ)                                          2^-10
z0      z at the beam line                              0.125 mm
======  ==============================================  ==========

Constants are rounded to 18 bits, and the offsets carry an extra half LSB because the fit
floors. No constant saturates. On single tracks the fixed-point fit differs from the same fit
in floating point with unrounded constants by 0.3 to 0.5 LSB RMS in each parameter, against
resolutions of 3.4, 2.3, 2.5 and 7.3 LSB (about 0.2% of the curvature at 3 GeV, 0.14 mrad, 0.0025
and 0.9 mm). The χ² has a mean of 514 for six layers and 386 for five, close to 64 per degree of
freedom, and its 99.9% point is below the default cuts (CHI2_CUT_6 2048, CHI2_CUT_5 1536). The
cut scan in ``runs/rates.md`` shows that the defaults are sound, so the model recommends no
change. ``data/README.rst`` lists the figures of the committed files.

Emulator
--------

The emulator follows the datapath stage by stage. It parses each lane's frame, marks the lane
bad for a missing header, a wrong event number, a CRC or count mismatch or a malformed frame,
merges the lanes of each layer by frame position, builds the bitmap and the stub lists, matches
the whole bank at once with NumPy, ranks and caps the roads, walks the combinations, fits them
in integer arithmetic, applies the cut and removes duplicates with the 48-slot rule. It returns
the roads, combinations and candidates as well as the output frame, which is what the case
files hold. With the simulation, it runs about 60 events per second on one core (the rates run
of ``runs/rates.md`` takes 11,000 events in about three minutes).

The data formats page leaves a few points open. The model reads them as follows, and the
testbenches must do the same:

* A lane whose frame starts with K27.7 contributes every stub it sent, even when its event
  number, CRC or count is wrong. A lane without K27.7 at position 0 contributes nothing.
  Stubs stop at the first character that is not a data byte, so a code error ends the lane's
  stubs. The cases contain CRC errors and idle lanes only, whose outcome the data formats page
  fixes.
* The period counter's event number is the first period's sync number, incremented each period.
* ``overflow`` in ``combinations.txt`` is the number of combinations that were not fitted.
* A road with all six layers present forms six-layer combinations only. A track whose sixth
  superstrip holds only a foreign stub is therefore fitted with that stub and usually lost.

A testbench that resets the core or makes a result late expects, at that event's slot, a frame
of two words: a header with the event number, the reset or late flag and every other field
zero, then the trailer. ``python3 -m l1tf frame`` prints it. The fields of such a header beyond
those fixed by the data formats page (bad_lanes, the overflow flags) are zero in the model, so
a testbench that sets them must compare only the fixed fields.

Test cases
----------

``tests/cases/README.rst`` describes each case with a table of its events. Designed events are
built by placing stubs on chosen superstrips, taken from simulated tracks of the pattern where
one exists, and are checked against the emulator while they are built (for example, that merging
lane 1 first changes what the lane_order case fits). ``model-check`` runs in CI: it regenerates
ci_short into ``build/model/check`` and compares it byte for byte with the committed case, then
reruns every committed case from its lanes and configuration and compares every file.

What is simplified
------------------

The simulation is a model of the datapath's inputs, not a detector simulation. Tracks are muons
without energy loss, the layers are ideal cylinders without module boundaries, overlaps or
misalignment, multiple scattering is Gaussian at thin scatterers, and the 2S z measurement is
Gaussian rather than a strip position. Pile-up is a set of independent tracks and the noise is
uniform, so the occupancies of the nominal and busy samples are settings chosen to load the
datapath, not predictions for a collider. The stub bend is a simple function of q/pT because
the datapath carries it without using it. The fit is linear over the full q/pT range of a set,
with no correction of the non-linearity. These choices keep the bank and constant generation
to a few minutes on one core.
