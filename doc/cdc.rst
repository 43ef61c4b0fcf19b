Clock crossings
===============

The card has ten clocks (see :doc:`clocks_resets`) and treats every pair as
asynchronous. Every signal that passes from one clock to another goes through
a primitive of ``rtl/common``. Multi-bit values cross as Gray codes through
``qlb_sync`` (the pointers of ``qlb_async_fifo`` and the TX word counts),
single bits cross as levels or toggles through ``qlb_sync`` and
``qlb_pulse_sync``, resets are asserted through the asynchronous set of
``qlb_reset_sync``, and the register bridge answer and the TX MAC reports are
data words held stable while a toggle crosses. This page is the crossing list
that the sign-off check ``scripts/check_cdc.py`` reads from a routed run.

Bounds
------

nextpnr-ecp5 cannot cut a path between two clocks (its ``set_false_path``
does nothing). It never fails a run on a crossing and only reports the
delays, so we bound them from the routed report instead. The figure that is
bounded is the arrival time at the first synchronizer flop, counted from the
launching clock edge, which takes in the source flop's clock-to-output, the
routing and any logic on the way.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bound
     - Why
   * - ``gray``
     - one period of the faster clock, 8.0 ns with ``rx_clk`` or ``clk_125``, 12.8 ns between ``clk_core`` and ``clk_mgmt``
     - a Gray code changes one bit a source cycle, and bits that arrive within one period of the faster clock are never seen out of order
   * - ``level``, ``toggle``
     - one destination period
     - the change must settle before the second stage takes it
   * - ``held``
     - one destination period
     - the word is read two destination periods after its toggle crosses, so one period leaves margin
   * - ``reset``
     - none
     - the assertion is asynchronous and the release comes from the chain on its own clock
   * - ``async``
     - none
     - the source is a pin or the PLL, which nextpnr gives no clock, and pins are budgeted in :doc:`io_timing`

For example, the RX FIFO write pointer crosses from ``rx_clk[p]`` (8 ns) to
``clk_core`` (12.8 ns), so each pointer bit must reach its ``meta`` flop
within 8.0 ns. The check takes the smaller of the bound in the table below
and the bound of the kind, worked out from the clock constraints of the run,
so a row can tighten a bound but never loosen it.

The first stage of a ``gray``, ``level`` or ``toggle`` crossing must be fed
straight from a register. A gate in front of it can glitch, and the
synchronizer would then pass on a value that the source never held.

Crossing list
-------------

Sink cells are the names of the destination flops in the routed netlist, where
``*`` stands for any text (brackets are literal). A crossing path whose
destination is under no row fails, as does one under a row whose flop is not a
stage of ``qlb_sync`` or ``qlb_reset_sync``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Count
     - Kind
     - From
     - To
     - Sink cells
     - Bound
   * - RX FIFO write pointer
     - 6
     - gray
     - ``rx_clk[p]``
     - ``clk_core``
     - ``g_port[*].u_rx.u_fifo.u_wsync.*``
     - 8.0 ns
   * - RX FIFO read pointer
     - 6
     - gray
     - ``clk_core``
     - ``rx_clk[p]``
     - ``g_port[*].u_rx.u_fifo.u_rsync.*``
     - 8.0 ns
   * - RX clock monitor, divider bit 2
     - 6
     - toggle
     - ``rx_clk[p]``
     - ``clk_core``
     - ``g_port[*].u_rx.u_toggle_sync.*``
     - 12.8 ns
   * - RX overflow pulse
     - 6
     - toggle
     - ``rx_clk[p]``
     - ``clk_core``
     - ``g_port[*].u_rx.u_overflow.u_sync.*``
     - 12.8 ns
   * - RX domain reset
     - 6
     - reset
     - ``clk_core``
     - ``rx_clk[p]``
     - ``g_port[*].u_rx.u_rst_rx.*``, ``g_port[*].u_rx.rst_rx*``
     - none
   * - RX domain reset status
     - 6
     - level
     - ``rx_clk[p]``
     - ``clk_core``
     - ``g_port[*].u_rx.u_rst_back.*``
     - 8.0 ns
   * - TX FIFO write pointer
     - 6
     - gray
     - ``clk_core``
     - ``clk_125``
     - ``g_port[*].u_tx.u_fifo.u_wsync.*``
     - 8.0 ns
   * - TX FIFO read pointer
     - 6
     - gray
     - ``clk_125``
     - ``clk_core``
     - ``g_port[*].u_tx.u_fifo.u_rsync.*``
     - 8.0 ns
   * - TX word count
     - 6
     - gray
     - ``clk_core``
     - ``clk_125``
     - ``g_port[*].u_tx.u_words_sync.*``
     - 8.0 ns
   * - TX frame-end count
     - 6
     - gray
     - ``clk_core``
     - ``clk_125``
     - ``g_port[*].u_tx.u_ends_sync.*``
     - 8.0 ns
   * - TX report toggle
     - 6
     - toggle
     - ``clk_125``
     - ``clk_core``
     - ``g_port[*].u_tx.u_report_sync.u_sync.*``
     - 12.8 ns
   * - TX report word
     - 6
     - held
     - ``clk_125``
     - ``clk_core``
     - ``g_port[*].u_tx.event_word*``
     - 12.8 ns
   * - SRAM command FIFO write pointer
     - 1
     - gray
     - ``clk_core``
     - ``clk_125``
     - ``u_core.u_record.u_cmd_fifo.u_wsync.*``
     - 8.0 ns
   * - SRAM command FIFO read pointer
     - 1
     - gray
     - ``clk_125``
     - ``clk_core``
     - ``u_core.u_record.u_cmd_fifo.u_rsync.*``
     - 8.0 ns
   * - SRAM response FIFO write pointer
     - 1
     - gray
     - ``clk_125``
     - ``clk_core``
     - ``u_core.u_record.u_resp_fifo.u_wsync.*``
     - 8.0 ns
   * - SRAM response FIFO read pointer
     - 1
     - gray
     - ``clk_core``
     - ``clk_125``
     - ``u_core.u_record.u_resp_fifo.u_rsync.*``
     - 8.0 ns
   * - TX port and record reset, 125 MHz side into the core
     - 7
     - reset
     - ``clk_125``
     - ``clk_core``
     - ``u_core.u_record.u_core_rst.*``, ``g_port[*].u_tx.u_rst_125_core.*``
     - none
   * - record reset, core into the 125 MHz side
     - 1
     - reset
     - ``clk_core``
     - ``clk_125``
     - ``u_core.u_record.u_sram_rst.*``
     - none
   * - Register bridge request FIFO write pointer
     - 1
     - gray
     - ``clk_mgmt``
     - ``clk_core``
     - ``u_core.u_host.u_bridge.u_fifo.u_wsync.*``
     - 12.8 ns
   * - Register bridge request FIFO read pointer
     - 1
     - gray
     - ``clk_core``
     - ``clk_mgmt``
     - ``u_core.u_host.u_bridge.u_fifo.u_rsync.*``
     - 12.8 ns
   * - Register bridge answer toggle
     - 1
     - toggle
     - ``clk_core``
     - ``clk_mgmt``
     - ``u_core.u_host.u_bridge.u_toggle_sync.*``
     - 40.0 ns
   * - Register bridge answer word, id and status
     - 1
     - held
     - ``clk_core``
     - ``clk_mgmt``
     - ``u_core.u_host.u_bridge.resp_*``
     - 40.0 ns
   * - Register bridge core ready
     - 1
     - level
     - ``clk_core``
     - ``clk_mgmt``
     - ``u_core.u_host.u_bridge.u_ready_sync.*``
     - 40.0 ns
   * - Register bridge reset, core into management
     - 1
     - reset
     - ``clk_core``
     - ``clk_mgmt``
     - ``u_core.u_host.u_bridge.u_core_reset_mgmt.*``
     - none
   * - Register bridge reset, management into the core
     - 1
     - reset
     - ``clk_mgmt``
     - ``clk_core``
     - ``u_core.u_host.u_bridge.u_mgmt_reset_core.*``
     - none
   * - STATUS bits
     - 12
     - level
     - ``clk_core``
     - ``clk_mgmt``
     - ``u_core.u_host.u_status_sync.*``
     - 40.0 ns
   * - RESET_CTRL RX hold bits
     - 6
     - level
     - ``clk_mgmt``
     - ``clk_core``
     - ``u_rx_hold_sync.*``
     - 12.8 ns
   * - Core reset request
     - 1
     - reset
     - pin, PLL, ``clk_mgmt`` (RESET_CTRL bits 0 and 1)
     - ``clk_core``
     - ``u_clocks.u_sync_core.*``
     - none
   * - 125 MHz reset request
     - 1
     - reset
     - pin, PLL, ``clk_mgmt`` (RESET_CTRL bits 0 and 1)
     - ``clk_125``
     - ``u_clocks.u_sync_125.*``
     - none
   * - Management reset
     - 1
     - reset
     - pin
     - ``clk_mgmt``
     - ``u_clocks.u_sync_mgmt.*``
     - none
   * - PLL lock
     - 1
     - async
     - PLL
     - ``clk_mgmt``
     - ``u_clocks.u_sync_lock.*``
     - none
   * - QSPI pins
     - 6
     - async
     - pins
     - ``clk_mgmt``
     - ``u_core.u_host.u_qspi.u_pin_sync.*``
     - none

The host unit registers the RX clock-present and RX-in-reset bits in
``clk_core`` before its STATUS synchronizer, and the register bridge does the
same with core ready, so each of these first stages takes a ``clk_core`` flop
whatever gate made the bit in its own unit. STATUS shows the RX domain as
running by inverting the in-reset bit after the synchronizer. The PLL lock
arrives already synchronized to ``clk_mgmt`` and is used as it is.

The only path from ``clk_mgmt`` to ``clk_125`` is the reset request. RESET_CTRL
bits 0 and 1 are flops of the QSPI slave in ``clk_mgmt``, and the clock and
reset module ORs them with the board reset and the PLL lock into the
asynchronous set of ``u_clocks.u_sync_125`` and ``u_clocks.u_sync_core``.
nextpnr times that set (the LSR pin) against the capturing clock, which gives
the ``clk_mgmt`` to ``clk_125`` pair in the log. It is a reset crossing with no
bound, and the two reset request rows above list it. The release is taken by
the synchronizer chain on its own clock, so the arrival time of the set does
not matter.

The six TX ports and the record manager each synchronize the same two resets
on the same clocks, and synthesis merges these identical chains into one pair
(the record manager's names usually win). Synthesis also names some stages of a
reset synchronizer after the net that they drive (``rst_mgmt``, for example),
so a reset stage may fall under no row. The
check accepts such a flop when it comes from ``qlb_reset_sync`` and the
crossing enters through its LSR pin, and lists these as other reset stages.

Toggles and resets
------------------

A toggle's sender clears it at every reset of its own domain. Its receiver
must be held in reset over that clear, or a toggle that falls from 1 would
arrive as one more pulse. Each receiver therefore resets whenever its sender
can, from a reset that starts no later and ends after the clear.

.. list-table::
   :header-rows: 1

   * - Toggle
     - Sender reset
     - Receiver reset
   * - RX overflow pulse
     - ``rst_rx[p]`` (core reset, RX clock loss, RESET_CTRL bit 8+p)
     - core reset or RX domain p not running, as the RX FIFO's read side
   * - TX report toggle
     - ``rst_125``
     - the synchronizer of ``rst_125`` into ``clk_core``, as the TX FIFO's write side
   * - Register bridge answer toggle
     - ``rst_core``
     - ``rst_mgmt`` or the synchronizer of ``rst_core`` into ``clk_mgmt``, as the request FIFO's write side

The RX side clears its toggle during the 1,024-cycle window in which the RX
clock must run before the domain leaves reset, so the core side needs no RX
clock for its own reset. A management reset alone would leave the answer
toggle set in the core, but it cannot happen (see :doc:`clocks_resets`). The
RX clock monitor's divider has no reset, and its receiver counts edges
rather than pulses.

Checking a routed run
---------------------

nextpnr prints only the worst path of each clock pair (``Critical path report
for cross-domain path`` in the log, and the same path under ``critical_paths``
in the JSON report). With ``--detailed-timing-report`` the JSON report also
holds ``detailed_net_timings``, which gives for every net its driver and the
launching clock, and for every sink the capturing clock and the least and
greatest arrival time. We take every sink whose capturing clock differs from
its launching clock as a crossing endpoint, so every crossing flop is seen,
not only the worst of each pair. The check then confirms that the worst path
of every clock pair in the log and in ``critical_paths`` is among the
endpoints it found.

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json qlb_top.json --lpf qlb_top.lpf \
     --report report.json --detailed-timing-report --write placed.json --log nextpnr.log
   python3 scripts/check_cdc.py --report report.json --netlist placed.json --log nextpnr.log --require-all
   python3 scripts/check_cdc.py --inventory build/synth/qlb_top.json

The routed netlist (``--write``) is needed for the ``src`` attribute of each
flop, which tells a synchronizer stage from any other flop. With
``--require-all`` a clocked row that matches no endpoint fails. The inventory
form needs no routing. It checks that every first stage of a ``qlb_sync`` in
the synthesized netlist falls under a row and that every row matches a flop.

What the check leaves out
-------------------------

The detailed report names one launching clock per net. A sink that receives
arrivals from two clocks (through a gate fed by both) is listed twice, and the
check then walks back through the logic cells of the routed netlist to find
the source flops and their clocks. Where that walk meets a block RAM or a cell
it does not know, the source is reported as unknown, and the sink then fails
the register rule.

The reset request gate is such a sink. Its LSR pin has arrivals from
``clk_mgmt`` (RESET_CTRL) and from the pin and the PLL, and the walk stops at
the PLL's lock output (an ``EHXPLLL``, which it does not know). The endpoint is
then recorded with an unknown launch, is accepted as a reset stage, and does not
count for the ``clk_mgmt`` to ``clk_125`` pair, so the log's pair check fails
although the crossing is listed. A placed run of the clock and reset module
alone, with one ``clk_mgmt`` flop on the hold input, shows exactly this (the
pair check reports both ``clk_mgmt`` to ``clk_125`` and ``clk_mgmt`` to
``clk_core``; in the whole design the second is found through the bridge).
The walk needs to treat the PLL outputs as asynchronous sources for the pair
check to pass.
FIFO memory is not timed across the clocks by nextpnr (no path runs from the
write clock through a LUT RAM or EBR to the read side), and the Gray pointers
protect it. Paths from input pins and to output pins are left to
:doc:`io_timing`. Hold is not part of this check.

The MDIO data input passes one plain flip-flop in each master and is no
crossing. The PHY launches its bits from MDC, which ``clk_mgmt`` makes, and
the master uses the flop only in the cycle after the edge that raises MDC,
when the line has been stable for the whole read budget of :doc:`io_timing`.
The flop can go metastable in the cycles in between, when nothing reads it.
