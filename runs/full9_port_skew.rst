Port skew at sign-off, traced on runs full6, full8 and full9
============================================================

Sign-off's ``clocks`` check judges, in each mode and at each corner, the
registers on port paths against the mean arrival of their clock, and its
figure ``port_skew_ns`` is the worst of those items over both modes. The
records compared two different items. The 31.2 ps of run ``full6`` in the
earlier tables is the ``func`` item at SS, while the recorded figure of runs
``full8`` (49.4 ps) and ``full9`` (69.1 ps) comes from ``shift``. Read from
each run's ``report.json`` (check ``clocks``; ``full6`` ran in the build
folder of ``full5``)::

    full6 port_skew/func/SS/clk   0.031156 ns (at most 0.04445), east_pipe.decision[2]$_SDFFE_PP0P_/CLK at 0.365, mean 0.3961; 0 of 274 port registers over
    full6 port_skew/shift/SS/clk  0.070562 ns (at most 0.25), bank[1].pair.return_out_data[61]$_DFF_P_/CLK at 0.4665, mean 0.396; 0 of 7994 port registers over
    full8 port_skew/func/SS/clk   0.026228 ns (at most 0.04445), east_pipe.decision[15]$_SDFFE_PP0P_/CLK at 0.4252, mean 0.399; 0 of 274 port registers over
    full8 port_skew/shift/SS/clk  0.04942 ns (at most 0.25), bank[2].pair.return_out_data[10]$_DFF_P_/CLK at 0.4482, mean 0.3988; 0 of 7994 port registers over
    full9 port_skew/func/SS/clk   0.030318 ns (at most 0.04445), east_pipe.decision[6]$_SDFFE_PP0P_/CLK at 0.4326, mean 0.4023; 0 of 274 port registers over
    full9 port_skew/shift/SS/clk  0.069096 ns (at most 0.25), bank[0].pair.return_out_data[8]$_DFF_P_/CLK at 0.4712, mean 0.4021; 0 of 7994 port registers over

==========================  ===========  ===========  ===========
item (SS, ``clk``)          ``full6``    ``full8``    ``full9``
==========================  ===========  ===========  ===========
``func``, 274 registers     31.2 ps      26.2 ps      30.3 ps
``shift``, 7,994 registers  70.6 ps      49.4 ps      69.1 ps
figure ``port_skew_ns``     70.6 ps      49.4 ps      69.1 ps
==========================  ===========  ===========  ===========

So the port skew did not rise. In ``func`` it is the decision and soft
value registers of the east output stage (``east_pipe``), about 30 ps from
the mean with a bar of 44.45 ps (5 % of the period), and it changed by less
than 5 ps between the releases. In ``shift`` the ``scan_en`` and
``scan_in`` ports reach every scan flop, so all 7,994 registers count as
port registers and the item is the tree's latest register against the
mean, with a bar of 250 ps. The latest registers are the return stations'
output registers (``bank[*].pair.return_out_data``), the same leaves that
set the ``clk`` skew. Only a narrower tree lowers the figure, which is the
clock distribution's part of release 1.4.
