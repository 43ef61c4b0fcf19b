`verilator_config
// The RTL and the shared simulation models have their own lint
lint_off -file "*rtl/*"
lint_off -file "*tb/models/*"

// Monitors and drivers sample and update with blocking assignments on purpose
lint_off -rule BLKSEQ -file "*tb/tb_*.sv"

// Clock periods and the watchdog are computed at run time and are never zero
lint_off -rule ZERODLY -file "*tb/tb_rgmii_rx.sv"
lint_off -rule ZERODLY -file "*tb/tb_top.sv"
lint_off -rule ZERODLY -file "*tb/tb_fourstate.sv"

// The PHY model's read delay is set at run time, and the unit test also runs it at zero
lint_off -rule ZERODLY -file "*tb/models/mdio_phy.sv"

// The board model passes the data bus both ways through delays
lint_off -rule UNOPTFLAT -file "*tb/tb_sram_link.sv"
