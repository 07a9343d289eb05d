Reset tests
===========

Remora-ACC has two resets. ``rst_n`` resets the core, which runs on ``clk``
at 1.120 ns, and ``reg_rst_n`` resets the ``reg_clk`` side of the register
port, which runs at 10 ns. Each reset passes a two-stage synchronizer in every
domain that uses it, and each must stay low for 4 ``reg_clk`` periods, or
40 ns. A register transfer is four-phase, and its request and acknowledge
cross between the two clocks through two-flop synchronizers (Remora-ACC
specification, Resets, and Remora-ACC interface, Resets).

The reset runs of ``remora_acc_tb`` apply each reset alone and both together,
in mid-traffic, from a random start and in every cycle of a register transfer.
Every reset after power-up lasts exactly 40 ns, and each reset edge lies at
least 3 ps away from every clock edge. The common checks of the testbench hold
in every run (Remora-ACC testbench, Checks in every run). In ``reset_first``,
``reset_sweep``, ``reset_port`` and ``reset_power``, ``rp_ack`` must also be
low from the third rising edge of ``reg_clk`` that finds ``reg_rst_n`` low, as
the interface manual states, where the common check allows one edge more.

Runs
----

The runs ``reset_mid``, ``reset_min``, ``reset_desc`` and ``reset_cmd`` belong
to the sign-off list and are described in the testbench manual. The five runs
below are not in that list, which already holds the twelve runs that sign-off
allows. ``make bench-reset`` builds the testbench and runs them, and fails
unless every run ends with ``BENCH PASS``. Their case folders are written by
hand, and the testbench builds the bucket rows, lookups and expected values
from the interface manual, as in ``reset_cmd``.

================  ===============================================================
run               sequence and checks
================  ===============================================================
``reset_first``   A stream of lookups runs on every slice while a core reset, a
                  register port reset or both are applied, with the release in
                  each ninth of a ``reg_clk`` period, once for a read and once
                  for a write. A read of ID or a write of ROW1 is raised together
                  with the release, so that the first ``reg_clk`` edge after it
                  samples the request, and must complete with its own data. A
                  write raised during the reset and dropped before its end must
                  not be performed. After a core reset the register map reads 0,
                  the stream restarts and its first descriptor, offered from the
                  release, is accepted in the first ready cycle. After a register
                  port reset alone the register map is unchanged, a table command
                  finds its written flags still set, and the stream completes
                  without a lost or changed result.
``reset_sweep``   A read of ROW0, a write of ROW0 and a table read command are
                  each crossed by a core reset, and then by both resets together,
                  that falls once in every ``clk`` cycle from the rise of
                  ``rp_req`` to one ``reg_clk`` period after the acknowledge has
                  fallen. The read data, the register or RDATA0 read back and
                  STATUS must show an access performed before the reset, or
                  performed again after it with cleared registers. A read of ID
                  raised with the release must return ID whenever the port is
                  free at that time.
``reset_port``    The same sweep with a register port reset alone, once with the
                  host dropping ``rp_req`` when it sees the reset and once with
                  the host holding it until the acknowledge. A dropped access may
                  or may not be performed, but not when the reset fell more than
                  3 ``clk`` periods before the ``reg_clk`` edge that first
                  sampled the request. A held access completes with its own data,
                  and no table read command sets a STATUS bit. Then eight clears
                  are crossed by a register port reset at a random point, each
                  followed by a read of ID raised with the release.
``reset_power``   The run starts from random flip-flop and memory contents. Both
                  resets are low from time 0. With ``+minimum=both`` both are
                  released after 40 ns, with ``+minimum=core`` ``reg_rst_n`` is
                  held for 120 ns and with ``+minimum=port`` ``rst_n`` is. A read
                  of ID is raised with the release of ``reg_rst_n`` and must not
                  be acknowledged before the core has left reset. Every register
                  but ID must then read 0, a write command must set STATUS bits 0
                  and 1, and cleared tables must take rows and give exact lookup
                  results. The run fails when the outputs read 0 before the first
                  clock edge, which shows that the random start is missing.
``reset_held``    A read, a write and a write command are each held after their
                  acknowledge into a core reset that falls in each of the nine
                  ``clk`` cycles after it. The host lowers ``rp_req`` at the fall
                  or at each of the eight ``reg_clk`` edges after it, changes the
                  lines to a write of another register as it does, and raises a
                  read of ID as soon as ``rp_ack`` is low. The read must return
                  ID with one acknowledge, no acknowledge may come without a
                  request, and the register map must read 0 afterwards
                  (Remora-ACC testbench, Held transfers).
================  ===============================================================

``reset_power`` needs the plusargs ``+verilator+rand+reset+2`` and
``+verilator+seed+N``. ``make bench-reset`` runs it with seeds 1, 2 and 3 for
``+minimum=both``, ``core`` and ``port``.

Coverage
--------

=====================================  ======================================  =====================================================  ======
case                                   runs                                    what is checked                                        result
=====================================  ======================================  =====================================================  ======
core reset alone in mid-traffic        ``reset_mid``, ``reset_desc`` and       closed ports, nothing accepted in reset, the           pass
                                       ``reset_first``                         restarted stream exact and the register map cleared
register port reset alone in           ``reset_mid`` and ``reset_first``       ``rp_ack`` low, the stream undisturbed, and the        pass
mid-traffic                                                                    register map and written flags kept
access in the first cycle after        ``reset_first`` and ``reset_sweep``     a register read or write raised with the release       pass
``rst_n``                              for the register port, ``reset_mid``,   completes with its own data, and a descriptor
                                       ``reset_min`` and ``reset_desc`` for    offered from the release is accepted in the first
                                       the descriptor ports                    ready cycle
access in the first cycle after        ``reset_first``, ``reset_sweep`` and    a register read or write raised with the release       pass
``reg_rst_n``                          ``reset_port``                          completes with its own data, also after a clear
core reset at 40 ns alone              ``reset_min`` and ``reset_power``       after random traffic and register activity, and        pass
                                       with ``+minimum=core``                  from a random start
register port reset at 40 ns alone     ``reset_min`` and ``reset_power``       the same                                               pass
                                       with ``+minimum=port``
both resets at 40 ns together          ``reset_min``, ``reset_sweep`` and      the same, and in every ``clk`` cycle of a transfer     pass
                                       ``reset_power`` with ``+minimum=both``
random start state                     ``reset_power``                         registers, written flags, counters, ports and          pass
                                                                               tables after a power-up from random contents
reset in each cycle of a register      ``reset_sweep`` and ``reset_port``,     every ``clk`` cycle of a read, a write and a table     pass
transfer                               and ``reset_min`` and ``reset_cmd``     read command for each reset alone and both, and
                                       in quarters of ``reg_clk``              each quarter of a ``reg_clk`` cycle of a read, a
                                                                               write and a write command for the core reset
table operation in the slices met      ``reset_cmd``                           a written row new in every slice, a read leaving the   pass
by a core reset                                                                old row, RDATA0 to RDATA3 at 0 and STATUS bit 0
                                                                               showing a repeated command, with ``rst_n`` falling
                                                                               in each of the ten cycles from the input slot
acknowledged transfer held into a      ``reset_held``                          not performed again, the next transfer answered once   pass
core reset                                                                     with its own data, and lines changed after ``rp_req``
                                                                               falls never taken
=====================================  ======================================  =====================================================  ======

Fault found
-----------

``reset_port`` found a fault in the register target. When a register port
reset met a clear and the host dropped ``rp_req``, the core went on with the
clear through its 256 row slots, long after the reset had ended. A read of ID
raised with the release reached the core while the clear was still pending, and
the completion of the clear acknowledged the read with read data 0, in 7 of the
8 clears; the read itself was never performed. The core side acknowledged
whichever request it saw when its pending access completed. It now marks an
access whose request falls before it is done as abandoned, lets that access
finish without an acknowledge, and then starts the next request. With that
change every run of ``make bench-reset`` passes, and the twelve sign-off runs
pass as before.
