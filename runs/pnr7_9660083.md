# Whole device on -7 at commit 9660083: a first look

To see how far the -8 design is from the -7 part, we placed and routed the netlist of
`runs/pnr_9660083.md` unchanged on speed grade 7, seeds 1 and 2 side by side, with the
same floorplan and clock constraints:

    make -k -j2 pnr-seed-1 pnr-seed-2 SPEED=7 BUILD=DIR

This is not the -7 build of the specification. That build keeps every rate and cuts the
collision loop with a registered stall and a skid register, and it has not been designed.
`flow/floorplan.py` was at commit 5484db5, which changed only comments and a printed
region reason.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_core | 93.75 | 84.98 | 82.90 |
| clk_link_l | 125 | 123.85 | 142.19 |
| clk_link_r | 125 | 126.37 | 119.76 |
| host_clk | 60 | 93.44 | 85.40 |
| osc_clk | 25 | 129.40 | 126.09 |

Figures are Fmax after routing in MHz. No log has a hold line.

The core misses by about 10 %, on a crossbar grant copy into an egress write address
register with 10.5 ns of routing:

    clk-to-q  0.46  0.46 Source core.engine.xbar.grant_copy[24].half[1].copy_TRELLIS_FF_Q_1.Q
    setup     0.00 11.77 Source core.engine.xbar.egress_wr_addr_TRELLIS_FF_Q_110.DI
    1.29 ns logic, 10.48 ns routing

The link clocks miss on one seed each, on the register bus crossing's held address into a
link register's read data (7.9 and 8.4 ns, about 7 ns of it routing) and on receive lane
training state (8.1 and 7.0 ns). On -8 these paths have 1.5 to 2 ns of slack. The
register read paths carry an address that is stable for several cycles before the request
toggle arrives, so an extra register stage on the read data would cost one cycle of
register access and nothing else.

Not done: the -7 core clock arithmetic, the registered stall, the compiler's -7 stall
rule, and any run beyond these two seeds.
