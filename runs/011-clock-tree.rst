011 Root enable folded into the leaf gates, and clock tree trials
==================================================================

The clock report of run 008 measured core_clk insertion over its limit::

    core_clk insertion    432.9 ps  limit 350.0  FAIL

Every engine register sat behind two gates, the root gate near the centre and
a leaf gate in its unit. Commit ``d00e384`` folds the root enable into every
unit and leaf gate, as the plan provides for this case. The twelve bench runs,
the four-state reset simulation and the sign-off's lock, design, bench and
mutant checks passed on the new RTL (mutants 86.7%, control mutants 80%).
Synthesis gave 89,303 cells and 28,785 registers.

The first layout of the folded RTL (the old clock tree script, without the
root gate's placement) kept the insertion delay and lost the skew::

    core_clk skew         180.3 ps  limit  80.0  FAIL
    core_clk insertion    431.1 ps  limit 350.0  FAIL

The memories had followed their unit gates, which the tree reaches late, so
their pins came 100 ps after the registers instead of 50 to 80 ps before. The
tree itself still took five to six buffer levels down to the gates, and the
wrapper's ICGx2 drove each gated branch with 110 ps edges.

Four trials then ran the clock tree and route stages on that placement, each
a change of the clock tree stage. Figures are the flow's own, on its
extraction after detailed routing (setup at the slow corner, hold at the fast
corner):

=========================================== ======== ========= ======== =======
trial                                       skew     insertion setup    hold
                                            (ps)     (ps)      (ps)     (ps)
=========================================== ======== ========= ======== =======
first layout, old tree script               180.3    431.1     +12.5    +6.4
gates ICGx5, memory gate copies, LVT        56.7     387.8     +34.0    +5.0
as above, leaves aim at 55 ps edges         90.4     400.7     +16.2    +3.7
gates ICGx5, memory gate copies, SLVT       63.4     361.9     +34.4    +6.4
as above, leaves aim at 55 ps edges         65.0     344.3     +2.0     +6.5
=========================================== ======== ========= ======== =======

Each memory now gets a copy of its unit's gate beside its clock pin, on the
tap of the ungated tree that brings the pin closest to the register mean less
its internal delay. SLVT clock cells took 26 ps off the insertion delay. The
55 ps edge aim at the leaves helped only with SLVT cells; with LVT cells it
raised skew. The last trial's settings went into commits ``aa6079e`` and
``330508a``, with a 10 ps setup margin at global route for the narrow setup
slack it left; run 012 is the layout they give.

The trials were not signed off, and the 55 ps edge aim was not tried with
other cluster sizes.
