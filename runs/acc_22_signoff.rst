Top sign-off on acc_22, with the signed slice
=============================================

``signoff run signoff/remora_acc.toml -j 6`` judged acc_22's layout twice,
with the slice's views of run 21 and its sign-off of record (run 22) in
``build/signoff/remora_slice``:

- the first run (``--out build/signoff/remora_acc_22``, 69 min for DRC
  alone beside other runs) ended ``SIGNOFF FAIL``: 26 passed; ``ir`` failed
  only on its pending row, which no longer had anything to excuse, and
  ``record`` on figures recorded from acc_21 (power without the slices,
  area, wire length); ``slack`` and ``electrical`` open;
- the second run (``--out build/signoff/remora_acc``), with the pending list
  brought to this layout (commit ``feb9657``) and ``--record``, is the run of
  record: ``SIGNOFF OPEN remora_acc (not signed off): 27 passed; open: slack,
  electrical; not applicable: frozen, antenna, rebuilt, faults, record``. Its
  figures are in ``runs/signoff.csv``; its slack, electrical, IR and power
  figures equal the first run's.

What the first run showed, check by check, for the items that the earlier
top runs had open or failed:

===============  ==============================================================
check            acc_22
===============  ==============================================================
levels           PASS: ``build/signoff/remora_slice/report.json`` says PASS
ir               VDD 0.668% (4.67 mV at ``clkbuf_2_3_0_clk_regs``), VSS 0.768%
                 (5.38 mV at ``clkbuf_u_slice0_0``), against 2%; 5.53% and
                 5.67% in acc_20
power            305.4 mW at TT on the workload, the slices' 73.38 mW each
                 counted
drc              PASS (258 rules), with 239,297 markers in the 17 rules that
                 stock blocks also break, not judged
lvs, routing     PASS, 0 of 10,073 nets open, 0 shorts
mutants          all 30 of 30, control 19 of 20 (survivor: slice 1's
                 ``rst`` stuck at 0 in the state banks' read enable, which
                 changes no output)
coverage         lines 100% (732 of 732), branches 99.67% (302 of 303)
slack            setup at SS -45.9 ps, ``res1_ready`` to ``u_slice1/res_ready``
                 (3 endpoints); output setup at SS -42.6 ps,
                 ``u_slice3/res_result[3]`` to ``res3_result[3]`` (6
                 endpoints); hold at FF +5.5 ps
electrical       slew: 361 pins over 320 ps at SS (worst 0.979 ns at
                 ``output1369/A``), 351 at TT, 342 at FF; capacitance:
                 ``u_punt_fifo/_1292_/Y`` 24.26 fF and ``_1286_/Y`` 24.14 fF
                 against 23.04 fF
clocks           port skew 18.1 ps at SS (at most 56), clock slew 34.4 ps at
                 TT (at most 60)
===============  ==============================================================

Own checks on the same layout (``make signoff-own-checks``,
``make signoff-floorplans``): reset simulation, scan shift of all 36 chains
through the routed top with the routed slice inside, SLVT share (15.5% at the
top, 5.1% in the slice), clock slew, the withdrawn macro and both floorplan
checks (53 and 43 items) pass. Flat timing is in ``runs/flat_timing.rst``.
