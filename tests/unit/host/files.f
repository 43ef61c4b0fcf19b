rtl/common/qlb_pkg.sv
rtl/common/qlb_sync.sv
rtl/common/qlb_reset_sync.sv
rtl/common/qlb_pulse_sync.sv
rtl/common/qlb_async_fifo.sv
rtl/common/qlb_cfg_node.sv
rtl/host/qlb_host_add3.sv
rtl/host/qlb_host_siphash.sv
rtl/host/qlb_host_qspi.sv
rtl/host/qlb_mdio.sv
rtl/host/qlb_host_bridge.sv
rtl/host/qlb_host_regs.sv
rtl/host/qlb_host_counters.sv
rtl/host/qlb_host_report.sv
rtl/host/qlb_host_framegen.sv
rtl/host/qlb_host.sv
