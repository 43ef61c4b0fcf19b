Clocks and resets
=================

The card runs on ten clocks. Each PHY's receive clock drives its own RX MAC,
one PLL on the 25 MHz oscillator makes the three internal clocks, and the
oscillator itself clocks the management logic. ``rtl/top/qlb_clock_reset.sv``
holds the PLL and the reset synchronizers of the PLL and management domains.
Every crossing between any two of these clocks is treated as asynchronous,
even between two PLL outputs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``rx_clk[p]`` (``rgmii_rxc[p]``)
     - 125 MHz +-100 ppm
     - PHY, on a PCLKT pin
     - RX MAC of port p
   * - ``clk_core``
     - 78.125 MHz
     - PLL CLKOS, VCO / 8
     - parser to output queues, host core side
   * - ``clk_125``
     - 125 MHz
     - PLL CLKOP, VCO / 5, also the PLL feedback
     - TX MACs, SRAM controller and every SRAM I/O register
   * - ``clk_125_90``
     - 125 MHz, 90 degrees after ``clk_125``
     - PLL CLKOS2, VCO / 5
     - RGMII TXC through ODDRX1F
   * - ``clk_mgmt``
     - 25 MHz
     - ``osc_25`` pin, not the PLL
     - QSPI slave, register bus, STATUS, RESET_CTRL and the MDIO masters

All ten need a global network. The device has 16 primary clocks, but nextpnr
gives only globals 0 to 7 to a clock that also reaches a pin other than a
flip-flop, LUT RAM or IOLOGIC clock, and an EBR clock pin counts as such. The
six PHY clocks, ``clk_core`` and ``clk_125`` all clock EBRs, which makes
exactly eight. nextpnr routes the clocks that it promotes itself before any
buffer that the RTL instantiates, so ``clk_mgmt`` and ``clk_125_90`` each
pass a DCCA of their own in ``qlb_clock_reset`` and take globals 8 and 9.
Without those buffers ``clk_125_90`` took global 0, and ``clk_125`` and
``clk_core`` were left off the global network in every full-size run up to
the third.

PLL settings
------------

The oscillator enters the upper-left PLL on its dedicated input pin (see
:doc:`pins`). We keep the reference divider at 1, so the phase detector runs
at 25 MHz. The feedback is taken from CLKOP, which makes CLKOP equal to the
reference times CLKFB_DIV, and the VCO runs at CLKOP times CLKOP_DIV. The
625 MHz VCO lies inside the 400 to 800 MHz range that nextpnr checks.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Gives
   * - CLKI_DIV
     - 1
     - 25 MHz at the phase detector
   * - FEEDBK_PATH, CLKFB_DIV
     - CLKOP, 5
     - CLKOP = 25 MHz x 5 = 125 MHz
   * - CLKOP_DIV
     - 5
     - VCO = 125 MHz x 5 = 625 MHz, period 1.6 ns
   * - CLKOS_DIV
     - 8
     - 625 / 8 = 78.125 MHz
   * - CLKOS2_DIV
     - 5
     - 625 / 5 = 125 MHz
   * - CLKOP_CPHASE, CLKOP_FPHASE
     - 4, 0
     - zero phase
   * - CLKOS_CPHASE, CLKOS_FPHASE
     - 7, 0
     - zero phase
   * - CLKOS2_CPHASE, CLKOS2_FPHASE
     - 5, 2
     - 2.0 ns after CLKOP, 90 degrees
   * - CLKOS3_ENABLE
     - DISABLED
     -

The phase of each output is counted in VCO periods from its zero point, which
is CPHASE = DIV - 1. A CPHASE step is one VCO period (1.6 ns) and an FPHASE
step is an eighth of it (0.2 ns). A quarter of the 8 ns period is 2.0 ns,
which is 1 x 1.6 ns + 2 x 0.2 ns, so CLKOS2 takes CPHASE = 4 + 1 = 5 and
FPHASE = 2. Trellis's ``ecppll`` puts the zero point elsewhere (it writes
CPHASE 2 for CLKOP and 3 for CLKOS2), but it gives the same difference of one
CPHASE step and two FPHASE steps, and only the difference between CLKOS2 and
CLKOP matters for the RGMII transmit timing.

nextpnr accepts these settings (the module alone and the I/O ring both place
and route, see ``runs/pins.md``) and derives the output constraints from the
CLKI constraint, 125 MHz on CLKOP and CLKOS2 and 78.125 MHz on CLKOS. The
simulation model ``tb/models/EHXPLLL.v`` takes the same parameters. It
measures the reference period, runs the outputs from the third reference
edge, asserts LOCK after 125 reference periods (5 us), and drops LOCK and
stops its outputs when the reference stops for two and a half periods. It
works in Icarus and in Verilator with ``--timing``. The model sets its own
time scale (1 ps), so a Verilator build also needs ``--timescale 1ps/1ps``
for the RTL files that set none.

``qlb_clock_reset`` ports
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``osc_25``
     - in
     -
     - 25 MHz reference
   * - ``rst_n``
     - in
     - async
     - board reset, active low
   * - ``reset_hold[1:0]``
     - in
     - ``clk_mgmt``
     - RESET_CTRL bits 1 and 0, from a register
   * - ``clk_core``, ``clk_125``, ``clk_125_90``
     - out
     -
     - PLL outputs
   * - ``clk_mgmt``
     - out
     -
     - ``osc_25``
   * - ``rst_core``, ``rst_125``, ``rst_mgmt``
     - out
     - own clock
     - active high, asserted at once, released on the domain's clock
   * - ``pll_locked``
     - out
     - ``clk_mgmt``
     - PLL lock, synchronized, cleared by ``rst_mgmt``

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released
   * - ``rst_mgmt``
     - ``rst_n`` low
     - on the third ``clk_mgmt`` edge after ``rst_n`` rises
   * - ``rst_core``
     - ``rst_n`` low, PLL unlocked, RESET_CTRL bit 0 or bit 1
     - on the third ``clk_core`` edge after all of them clear
   * - ``rst_125``
     - the same request as ``rst_core``
     - on the third ``clk_125`` edge after all of them clear
   * - ``rst_rx[p]``
     - in ``qlb_rx_port`` from the core side, by a core or clk_125 reset, RX clock loss or RESET_CTRL bit 8+p
     - on ``rx_clk[p]``, once the clock has run steadily for 1,024 core cycles

Every reset is asserted asynchronously through ``qlb_reset_sync`` and
released on its own clock through three flops. The core and 125 MHz domains
share one reset request. A clk_125 reset must hold the core because the
record pipeline spans both domains, and a core reset must hold clk_125 because
every crossing between the two is a FIFO whose two sides are reset together.
RESET_CTRL bits 0 and 1 therefore have the same effect, and the table below
treats them as one. The management domain follows ``rst_n`` alone, so the
board controller can read STATUS while the PLL is unlocked.

The reset request is an OR of the pin, the inverted lock and two register
bits feeding the asynchronous set of the synchronizers. Each input is glitch
free on its own, and a glitch of the OR can only shorten an assertion that
another input is still holding, which the three-flop release absorbs.

Reset tree
----------

``rst_125`` reaches the TX MACs on both long sides and the SRAM controller on
the top, and ``rst_core`` reaches every unit of the die. Each leaves its
synchronizer through two registers (``qlb_reset_copy``) before any user: one
for each region of the floorplan (``rst_core_left``, ``_right``, ``_centre``
and ``_top``, ``rst_125_left``, ``_right`` and ``_top``), then one inside each
unit, each RX and TX port and the SRAM controller. The sending half of each
credit link between units takes a second-stage copy of its own, with the
same input as its unit's copy: its ``in_ready`` holds the reset term, and a
copy that drives only that half is placed beside the handshake, where the
unit's copy, which drives every flip-flop of the unit, lies at the unit's
middle. Every user of one domain
therefore sees the synchronizer through the same two stages and leaves reset
in the same cycle, so no credit link has one end running while the other is
held. Each stage is a ``TRELLIS_FF`` instance in synthesis, because yosys
merges flip-flops with the same input even under ``keep``.

A TX port's clk_125 registers take its own copy of ``rst_125`` alone. Its
core side resets from a synchronizer of that copy, which is enough because
every core reset comes with a clk_125 reset from the shared request.

Clock crossings
---------------

Every crossing goes through a primitive of ``rtl/common``. The Gray pointers
of an asynchronous FIFO need each bit to reach the first synchronizer flop
within one period of the faster clock, counted from the launching edge with
the source flop's clock-to-output. That is 8.0 ns with a 125 MHz clock and
12.8 ns between ``clk_core`` and ``clk_mgmt``. A single-bit level or toggle
only needs to settle within one destination period. A data bus that a
handshake holds stable must settle before the synchronized request is seen,
two destination periods after it moves, which we bound by one destination
period. A reset has no bound, because it is asserted asynchronously and
released by the chain on its own clock, and neither has the PLL lock, which
no fabric clock launches.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Count
     - From, to
     - Synchronizer
     - Bound
   * - RX data FIFO
     - 6
     - ``rx_clk[p]``, ``clk_core``
     - ``qlb_async_fifo`` in ``qlb_rx_port``
     - 8.0 ns
   * - RX clock monitor (divider bit 2)
     - 6
     - ``rx_clk[p]``, ``clk_core``
     - ``qlb_sync`` (``u_toggle_sync``)
     - 12.8 ns
   * - RX overflow pulse
     - 6
     - ``rx_clk[p]``, ``clk_core``
     - ``qlb_pulse_sync``
     - 12.8 ns
   * - RX domain reset
     - 6
     - ``clk_core``, ``rx_clk[p]``
     - ``qlb_reset_sync`` (``u_rst_rx``)
     - none
   * - TX data FIFO
     - 6
     - ``clk_core``, ``clk_125``
     - ``qlb_async_fifo`` in ``qlb_tx_port``
     - 8.0 ns
   * - TX word and frame-end counts
     - 6
     - ``clk_core``, ``clk_125``
     - Gray counts through ``qlb_sync``
     - 8.0 ns
   * - TX report for the counters
     - 6
     - ``clk_125``, ``clk_core``
     - toggle through ``qlb_pulse_sync``, word held
     - 12.8 ns
   * - TX reset cross-coupling
     - 12
     - both ways
     - ``qlb_reset_sync``
     - none
   * - SRAM command FIFO
     - 1
     - ``clk_core``, ``clk_125``
     - ``qlb_async_fifo`` in ``qlb_record``
     - 8.0 ns
   * - SRAM response FIFO
     - 1
     - ``clk_125``, ``clk_core``
     - ``qlb_async_fifo`` in ``qlb_record``
     - 8.0 ns
   * - Record reset cross-coupling
     - 2
     - both ways
     - ``qlb_reset_sync``
     - none
   * - Register bridge requests
     - 1
     - ``clk_mgmt``, ``clk_core``
     - ``qlb_async_fifo`` in ``qlb_host_bridge``
     - 12.8 ns
   * - Register bridge answer
     - 1
     - ``clk_core``, ``clk_mgmt``
     - toggle through ``qlb_sync``, data held
     - 40 ns
   * - Bridge ready and reset cross-coupling
     - 3
     - both ways
     - ``qlb_sync``, ``qlb_reset_sync``
     - 40 ns for the ready bit, none for the resets
   * - STATUS bits
     - 12
     - ``clk_core``, ``clk_mgmt``
     - ``qlb_sync`` (``u_status_sync``)
     - 40 ns
   * - RESET_CTRL RX hold bits
     - 6
     - ``clk_mgmt``, ``clk_core``
     - ``qlb_sync`` (``u_rx_hold_sync``)
     - 12.8 ns
   * - Core and 125 MHz reset request
     - 2
     - pin, PLL, ``clk_mgmt``, then ``clk_core`` and ``clk_125``
     - ``qlb_reset_sync`` (``u_sync_core``, ``u_sync_125``)
     - none
   * - Management reset
     - 1
     - pin, ``clk_mgmt``
     - ``qlb_reset_sync`` (``u_sync_mgmt``)
     - none
   * - PLL lock
     - 1
     - PLL, ``clk_mgmt``
     - ``qlb_sync`` (``u_sync_lock``)
     - none
   * - QSPI pins
     - 6
     - pins, ``clk_mgmt``
     - ``qlb_sync`` (``u_pin_sync``)
     - 5 ns skew, see :doc:`io_timing`

nextpnr's ``set_false_path`` does nothing, and nextpnr neither fails nor
hides a crossing. It reports the worst path of every clock pair as
``Max delay <from> -> <to>``, and the JSON report (``--report``) lists it
under ``critical_paths``. With ``--detailed-timing-report`` the report also
gives, for every net, the arrival time at each sink and the clock of the
driver and of the sink. The sign-off check of :doc:`cdc` takes every sink
whose clock differs from its driver's, finds its row in the crossing list on
that page, and compares the arrival time with the row's bound. It also
requires the worst path of every clock pair to be one of those sinks.

Reset of one domain alone
-------------------------

No port accepts a transfer while the logic behind it is in reset. An
asynchronous FIFO holds ``w_ready`` low and ``r_valid`` low on a side in
reset, both sides of every FIFO are reset together, and the register bridge
answers "not ready". In the rows below, the first access is a transfer
offered in the first cycle after the reset ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - What is reset
     - What the rest of the card sees
     - First access after release
   * - ``rx_clk[p]`` (clock loss or RESET_CTRL bit 8+p)
     - RX MAC p, both sides of its FIFO and the core side of its overflow pulse
     - a frame in progress ends as bad (drop reason 17), STATUS bit 16+p clears, and bit 8+p too when the clock has stopped, while other ports and the table carry on
     - the MAC takes the next SFD, never the middle of a frame, and the parser sees a FIFO word only once one is written
   * - ``clk_core`` (RESET_CTRL bit 0)
     - core, clk_125 and every RX domain, as for bit 1
     - frames in progress are lost, TX frames are cut short (the far end counts an FCS error), PHY resets go low (the PHYs return to their register defaults), counters clear, the table sweep starts
     - the register bridge answers 0x5A (not ready) until the 4,096-cycle reset sweep of the host tables ends, and a refused write changes nothing
   * - ``clk_125`` (RESET_CTRL bit 1)
     - the same as bit 0
     - the same as bit 0, and the SRAM controller deselects the SRAM (CE# high, DQ released)
     - as for bit 0, and the first SRAM command is issued only after the core has left reset
   * - ``clk_mgmt`` (only with ``rst_n``)
     - the management domain, and through ``rst_n`` every other domain
     - a QSPI transaction in progress is dropped, RESET_CTRL and the MDIO registers clear, an MDIO frame stops with MDC low and MDIO released
     - the slave takes a transaction whose CS# falls after the release, and the core is still in reset then, so it answers "not ready"
   * - PLL unlock
     - core, clk_125 and every RX domain
     - as for bit 0, while ``clk_mgmt`` runs on and STATUS bit 1 clears
     - STATUS and RESET_CTRL answer at once, because they are in the management domain, and other registers answer "not ready" until the sweep ends

A reset of the management domain alone cannot happen, because its only
source is ``rst_n``, which resets every domain. When the oscillator stops,
``clk_mgmt`` stops with it and the PLL drops its lock and stops its outputs,
so only the PHY receive clocks run on. ``irq_n`` (a ``clk_mgmt`` register) and
``phy_rst_n`` (a ``clk_core`` register) keep the levels they had, so a card
that was ready keeps ``irq_n`` high and the PHYs out of reset for the whole
stop. When the reference returns, ``irq_n`` goes low on the third
``clk_mgmt`` edge and ``phy_rst_n`` on the second ``clk_core`` edge after the
PLL outputs start again, both within 200 ns (the PLL simulation model starts
them on the third reference edge). The PLL relocks in about 5 us, and the
card then resets and sweeps the table as after a PLL unlock.
