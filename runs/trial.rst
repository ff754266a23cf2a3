Run trial: first synthesis at three taps
========================================

The whole RTL was synthesized at ``OLDER_TAPS`` = 3 with the project's flow
settings (flat, LVT and SLVT, no adder map, the platform's speed script for
ABC). Yosys reported::

    67969 1.98E+04 cells
    Chip area for module '\axc': 19784.841800
      of which used for sequential elements: 2500.878240 (12.64%)

The plan asks for the tap count that comes nearest 50,000 instances. Each
tap costs more than the first estimate of 3,000 cells, because the engine now
accumulates the full 4x4 covariances at every lag (16 accumulators of 36 bits
a tap) and the predictor's tap tree grows by one row a pair. The unit
syntheses gave the predictor 23,419 cells at three taps and 20,411 at two.

``OLDER_TAPS`` was set to 2. The next synthesis, run ``base``, gave 60,613
cells (18,908 um², of which 11,236 um² are macros), which is the nearest legal
count to 50,000. The remaining excess over the planned size is mostly the
predictor (about 20,000 cells, against 18,000 planned) and the solver (about
13,700 cells at three taps against 8,000), whose register file and word file
alone are 812 flops.

Not checked in this run: timing after placement at three taps, which the
decision did not need.
