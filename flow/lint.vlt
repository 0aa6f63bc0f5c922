`verilator_config
// Simulation models are not linted with the design
lint_off -file "tb/models/*"
lint_off -rule ZERODLY -file "tb/models/*"
// Unused outputs of device primitives are left open on purpose
lint_off -rule PINCONNECTEMPTY
// Registers that the host sees while a board reset holds the PLL take their domain's reset
// asynchronously, because the core and link clocks may stop before their next edge. Each
// reset synchroniser releases them on an edge of its own clock.
lint_off -rule SYNCASYNCNET -file "rtl/nx_top.sv" -match "*rst_board_core*"
lint_off -rule SYNCASYNCNET -file "rtl/nx_top.sv" -match "*rst_core*"
lint_off -rule SYNCASYNCNET -file "rtl/nx_top.sv" -match "*rst_link_*"
