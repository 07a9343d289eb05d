Slice ECO, third round: output drive and the last slew pin
===========================================================

``make eco ECO_SOURCE=build/remora_slice/base_eco ECO_HOLD_MARGIN=8`` took the
layout of run 13 (the first round) through a further round, with 6 threads,
at commit ``4ce54d6``.

Cause
-----

- The top's channel wires load a slice output with up to 70 fF and about
  10 kOhm over 300 um (acc_17), while the slice SDC's 5 fF had left a BUFx2
  on every output. In the routed top those outputs reached the top's port
  buffers with up to 1.3 ns of slew.
- One data pin, ``_32916_/B``, stood at 343.8 ps against the 320 ps limit at
  the slow corner in sign-off (run 16). The flow's own SPEF reads it the same,
  yet ``repair_design`` did not count it.

Fix
---

``flow/scripts/eco.tcl`` now makes every buffer that drives an output port
``ECO_PORT_BUFFER`` (BUFx12f), and gives the driver of every data pin over
``ECO_DATA_SLEW`` (300 ps) at the slow corner the next drive of its kind,
before the placement estimate is made. This round's log::

    eco: 258 output port buffers made BUFx12f_ASAP7_75t_L
    eco: _32916_/B at 343.8 ps, driver stage4_rows[126]$_DFF_P_ (SDFHx1_ASAP7_75t_L) to SDFHx2_ASAP7_75t_L
    eco: place3792/A at 304.4 ps, driver place3794 (BUFx2_ASAP7_75t_L) to BUFx3_ASAP7_75t_L
    eco: place4987/A at 317.0 ps, driver u_input.stage1_descriptor[124]$_DFF_P_ (SDFHx1_ASAP7_75t_L) to SDFHx2_ASAP7_75t_L
    eco: clock slew, 1 drivers sized up, 0 buffers added
    [INFO RSZ-0032] Inserted 118 hold buffers.
    eco: 382 cells changed, 3230 beside them, 5641 nets to route again

The hold margin was 8 ps in this round (12 in the first), since the layout
already met hold at sign-off with +4.2 ps and a larger margin would have
added buffers, and rerouted neighbours, for endpoints that pass.

The first start stopped in the router's third pass, 55 minutes in, on the
pin that had stopped run 15::

    [INFO DRT-0199]   Number of violations = 8324.
    [INFO DRT-0199]   Number of violations = 823.
    [ERROR DRT-1231] Pin u_output_store.g_entry\[9\].descriptor\[9\]$_DFF_P_/D does not have access point
    eco: u_output_store.g_entry\[9\].descriptor\[9\]$_DFF_P_/D has no access point, so add stage1_descriptor\[9\] to ECO_REROUTE_NETS and run again

The second start, with ``ECO_REROUTE_NETS='stage1_descriptor\[9\]'``, freed
5,642 nets.
Its router went from 8,324 markers in the first pass to none in the
seventh, and this start took 2 hours 16 minutes with the report and GDS.

Results
-------

The flow's final report on the new layout (``6_final.spef``, both corners):
setup -1.1 ps at the slow corner, hold +2.5 ps at the fast one, no slew or
capacitance violation; 41,477 cells with taps and fill's neighbours counted
as the flow counts them, 54.9% utilization. ``make views`` wrote the views
again from this layout, one session a corner.

A sign-off run on this layout (run 20, ``signoff run
signoff/remora_slice.toml -j 6``) was stopped after 10 minutes, once its
timing checks had reported, to make way for a fourth round::

    PASS  lvs          7 of 7 items passed, 220 s
    PASS  crossings    2 of 2 items passed, 405 s
    PASS  equiv        6 of 6 items passed, 434 s
    FAIL  electrical   13 of 14 items passed, 546 s
            fail pending/slew/*/SS: nothing fails under the pending row remora_slice:electrical:slew/*/SS: remove the row
    FAIL  slack        35 of 36 items passed, 548 s
            fail setup/func/SS: -0.007649 ns (at least 0), punt_ready to u_punt_queue.punt_data[37]$_DFFE_PP_/D; 1 of 13045 endpoints miss, by 0.007649 ns in all

Lock, placement, size, structure, grid, design, parasitics and corners had
passed too. The slew pin is mended; the path from ``punt_ready`` that met
setup by 8.1 ps before the round missed by 7.6 ps after it, since its wires
were laid again. Run 21 describes the fourth round.
