007 First whole sign-off run
============================

``signoff run signoff/cme.toml`` ran in full on the routed design of commit
``65582b4`` (both modes, slow, typical and fast corners), in 59 minutes on 4
cores. A run before it, on commit ``7fa55d7``, stopped early in most checks:
the memory clock buffers and their nets shared names, which the netlist reader
refused, and the GDS merge had placed the cells of mirrored rows one row low,
because only the technology LEF was read with the DEF. Both were fixed in the
flow (commit ``65582b4``).

Verdict: ``SIGNOFF FAIL cme (not signed off): 25 passed; failed: structure,
electrical, record; open: mutants``. Excerpts::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], ...
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 10 pins over; worst rebuffer1029/A 0.3495 ns (at most 0.32)
            fail port_buffers: 178 ports meet logic with no buffer or pad between: axi_araddr[10], ...
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 13 pin shapes on M9
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 146 of the die's 729 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    OPEN  mutants      1 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for cme: run once with --record, and commit it
    figures: synth_cells=84689 die_area_um2=71190 cell_area_um2=17819 power_mw=101.59
             setup_slack_ns=0.039727 hold_slack_ns=0.002126

Fixes that followed:

- The unread inputs are those the interface ignores or reserves (AXI address
  bits 1:0, write data above bit 4, strobe bytes 1 to 3, job beat bit 103);
  they are now listed under ``[[allow]]`` with that reason, and the structure
  check passes on the same netlist (commit ``a04c9e7``).
- The placement now buffers every port, and the route stage repairs slew with
  a 10% margin after setup repair (commit ``f3265c9``). A trial of the flow
  with both gave 0 router markers, setup +18.0 ps and hold +4.0 ps in the
  flow's own extraction.
- The record row is written by the next whole run with ``--record``.

Not judged by this run: the IR drop was fed over every M9 supply pin, not the
assumed bump array of the plan, so 3% per rail is not yet shown for the
intended feed; the drop figure is therefore not quoted as met.
