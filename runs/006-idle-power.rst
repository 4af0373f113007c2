006 Idle power against full load
================================

``make idle-power`` simulated the final netlist (kit cell models, the
project's macro models) over the workload run's steady window and over the
idle run's quiet window, recorded the activity of each, and computed the
standard-cell power at the typical corner with the extracted parasitics. The
build was that of commit ``a789451``, before the clock-name and GDS fixes of
commit ``65582b4``, which change neither the netlist's logic nor its
placement.

================= ================= ========== =========== ========= ============ ===========
window            annotated pins    internal   switching   leakage   cells (mW)   macros (mW)
================= ================= ========== =========== ========= ============ ===========
workload          449,445 (100 %)   11.648     13.105      0.071     24.824       51.164
idle              449,445 (100 %)   1.032      0.469       0.082     1.583        2.320
================= ================= ========== =========== ========= ============ ===========

Idle standard-cell power is 6.4% of full load, against the 15% limit.

The check was seen to fail (exit 1) with the idle activity replaced by the
workload's (100%), with a missing parasitics file, and with activity from the
synthesized netlist applied to the routed one (75.6% of pins annotated, under
the 95% bar).

In idle, the job intake's 127-bit beat register takes ``job_data`` every
cycle on the ungated clock, which the testbench drives with random values
while ``job_valid`` is low: 0.27 mW, about 17% of the idle figure. The
simulation has no delays, so glitches are not counted, and only the typical
corner was analysed.
