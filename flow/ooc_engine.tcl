# Out-of-context synthesis, placement and routing of the copy engine (yosys -c flow/ooc_engine.tcl)
set build $::env(BUILD)
file mkdir $build

# Wrapper with a register on every input and output. Without it the paths from the engine's
# ports, such as the abort into the crossbar stall, are not timed at all.
set wrapper [open $build/ooc_copy_engine.sv w]
puts $wrapper {
module ooc_copy_engine (
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic [7:0]             start,
  input  logic [7:0]             start_expand,
  input  logic [7:0][3:0]        start_phase,
  input  logic [7:0]             start_half,
  input  logic [7:0][1:0]        start_region,
  input  logic [7:0][8:0]        start_base,
  input  logic [7:0][8:0]        arrived,
  input  logic [7:0]             abort,
  output logic [7:0]             idle,
  output logic [7:0]             done,
  output logic [7:0]             parity_error,
  output logic [7:0][8:0]        ingress_rd_addr,
  input  logic [7:0][31:0]       ingress_rd_data,
  input  logic                   clear_start,
  input  logic [1:0]             clear_region,
  input  logic [7:0]             clear_length,
  output logic                   clear_busy,
  output logic [7:0][3:0]        egress_wr_en,
  output logic [7:0][3:0][8:0]   egress_wr_addr,
  output logic [7:0][3:0][35:0]  egress_wr_data,
  input  logic                   clk_host,
  input  logic                   prog_we,
  input  logic  [1:0]            prog_kind,
  input  logic                   prog_half,
  input  logic  [2:0]            prog_expander,
  input  logic  [3:0]            prog_phase,
  input  logic  [8:0]            prog_index,
  input  logic [17:0]            prog_wdata,
  output logic                   stall
);

  logic                  rst_q;
  logic [7:0]            start_q, start_expand_q, start_half_q, abort_q;
  logic [7:0][3:0]       start_phase_q;
  logic [7:0][1:0]       start_region_q;
  logic [7:0][8:0]       start_base_q, arrived_q;
  logic [7:0][31:0]      ingress_rd_data_q;
  logic                  clear_start_q;
  logic [1:0]            clear_region_q;
  logic [7:0]            clear_length_q;
  logic                  prog_we_q, prog_half_q;
  logic [1:0]            prog_kind_q;
  logic [2:0]            prog_expander_q;
  logic [3:0]            prog_phase_q;
  logic [8:0]            prog_index_q;
  logic [17:0]           prog_wdata_q;
  logic [7:0]            idle_d, done_d, parity_error_d;
  logic [7:0][8:0]       ingress_rd_addr_d;
  logic                  clear_busy_d, stall_d;
  logic [7:0][3:0]       egress_wr_en_d;
  logic [7:0][3:0][8:0]  egress_wr_addr_d;
  logic [7:0][3:0][35:0] egress_wr_data_d;

  always_ff @(posedge clk_core) begin
    rst_q             <= rst_core;
    start_q           <= start;
    start_expand_q    <= start_expand;
    start_phase_q     <= start_phase;
    start_half_q      <= start_half;
    start_region_q    <= start_region;
    start_base_q      <= start_base;
    arrived_q         <= arrived;
    abort_q           <= abort;
    ingress_rd_data_q <= ingress_rd_data;
    clear_start_q     <= clear_start;
    clear_region_q    <= clear_region;
    clear_length_q    <= clear_length;

    idle            <= idle_d;
    done            <= done_d;
    parity_error    <= parity_error_d;
    ingress_rd_addr <= ingress_rd_addr_d;
    clear_busy      <= clear_busy_d;
    stall           <= stall_d;
    egress_wr_en    <= egress_wr_en_d;
    egress_wr_addr  <= egress_wr_addr_d;
    egress_wr_data  <= egress_wr_data_d;
  end

  always_ff @(posedge clk_host) begin
    prog_we_q       <= prog_we;
    prog_kind_q     <= prog_kind;
    prog_half_q     <= prog_half;
    prog_expander_q <= prog_expander;
    prog_phase_q    <= prog_phase;
    prog_index_q    <= prog_index;
    prog_wdata_q    <= prog_wdata;
  end

  copy_engine engine (
    .clk_core, .rst_core(rst_q),
    .start(start_q), .start_expand(start_expand_q), .start_phase(start_phase_q),
    .start_half(start_half_q), .start_region(start_region_q), .start_base(start_base_q),
    .arrived(arrived_q), .abort(abort_q),
    .idle(idle_d), .done(done_d), .parity_error(parity_error_d),
    .ingress_rd_addr(ingress_rd_addr_d), .ingress_rd_data(ingress_rd_data_q),
    .clear_start(clear_start_q), .clear_region(clear_region_q), .clear_length(clear_length_q),
    .clear_busy(clear_busy_d),
    .egress_wr_en(egress_wr_en_d), .egress_wr_addr(egress_wr_addr_d),
    .egress_wr_data(egress_wr_data_d),
    .clk_host, .prog_we(prog_we_q), .prog_kind(prog_kind_q), .prog_half(prog_half_q),
    .prog_expander(prog_expander_q), .prog_phase(prog_phase_q), .prog_index(prog_index_q),
    .prog_wdata(prog_wdata_q),
    .stall(stall_d)
  );

endmodule
}
close $wrapper

# Synthesis
yosys read_slang rtl/nx_pkg.sv rtl/fanout_expander.sv rtl/copy_xbar.sv rtl/region_clear.sv \
  rtl/copy_engine.sv $build/ooc_copy_engine.sv --top ooc_copy_engine
yosys synth_ecp5 -nowidelut -top ooc_copy_engine -json $build/copy_engine.json
yosys tee -q -o $build/copy_engine.stat stat

# Place and route at the 125 MHz target, two seeds on -8 and one on -7 side by side
set runs {}
set names {}
foreach {speed seed} {8 1 8 2 7 1} {
  set name copy_engine_${speed}_${seed}
  lappend names $name
  lappend runs [open "|nextpnr-ecp5 -q --85k --package CABGA554 --speed $speed --out-of-context \
    --freq 125 --placer static --router router2 --seed $seed --json $build/copy_engine.json \
    --report $build/$name.json --log $build/$name.log 2>@1" r]
}

# A run that misses 125 MHz exits non-zero and its log still holds the figures. A log
# without a core clock figure means the run itself failed.
foreach run $runs name $names {
  read $run
  catch {close $run}
  set log [open $build/$name.log]
  set text [read $log]
  close $log
  if {![regexp {Max frequency for clock +'clk_core'} $text]} {
    error "$name: no clk_core figure in $build/$name.log"
  }
}
