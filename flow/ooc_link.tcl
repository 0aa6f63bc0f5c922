# Out-of-context place and route of rx_port and tx_port (yosys -c flow/ooc_link.tcl, BUILD set)
set build $::env(BUILD)
file mkdir $build
set cells_bb [exec yosys-config --datdir]/ecp5/cells_bb.v

# Synthesis, one netlist per wrapper
set rx_sources {rtl/nx_pkg.sv rtl/crc32.sv rtl/rx_lane.sv rtl/rx_port.sv flow/ooc_link.sv}
set tx_sources {rtl/nx_pkg.sv rtl/cdc_sync.sv rtl/crc32.sv rtl/egress_buffer.sv rtl/tx_port.sv
                flow/ooc_link.sv}

yosys read_slang -v $cells_bb {*}$rx_sources --top ooc_rx_port
yosys synth_ecp5 -nowidelut -top ooc_rx_port -json $build/ooc_rx_port.json
yosys tee -q -o $build/ooc_rx_port.stat stat
yosys design -reset

yosys read_slang -v $cells_bb {*}$tx_sources --top ooc_tx_port
yosys synth_ecp5 -nowidelut -top ooc_tx_port -json $build/ooc_tx_port.json
yosys tee -q -o $build/ooc_tx_port.stat stat

# Place and route, -8 on seeds 1 and 2, then -7 on seed 1
# The clock target is 125 MHz plus a third, which the full device takes back.
# A run that misses it exits non-zero and is reported, never skipped. The
# figure is read from the report, which nextpnr writes only after routing.
set failed 0
set results {}
foreach wrapper {ooc_rx_port ooc_tx_port} {
  foreach {speed seed} {8 1 8 2 7 1} {
    set run $build/${wrapper}_${speed}_${seed}
    file delete $run.json $run.log
    catch {
      exec nextpnr-ecp5 --85k --package CABGA554 --speed $speed --out-of-context --freq 166 \
        --placer static --router router2 --seed $seed --json $build/$wrapper.json \
        --report $run.json --log $run.log >/dev/null 2>@1
    }
    set fmax none
    if {[file exists $run.json]} {
      set report [open $run.json]
      regexp {"clk_link": \{"achieved": ([0-9.]+)} [read $report] -> fmax
      close $report
    }
    if {$fmax eq "none" || $fmax < 166.0} { incr failed }
    if {$fmax ne "none"} { set fmax [format %.2f $fmax] }

    # nextpnr prints the hold count only when it is above zero
    set hold none
    if {[file exists $run.log]} {
      set log [open $run.log]
      set hold [regexp -all {Hold/min time violation for } [read $log]]
      close $log
    }
    if {$hold ne "0"} { incr failed }
    lappend results [format "%-12s -%s seed %s  clk_link %s MHz  hold violations %s" \
      $wrapper $speed $seed $fmax $hold]
  }
}

foreach line $results { puts $line }
if {$failed} { error "ooc_link: $failed runs below 166 MHz, with a hold violation or without a result" }
