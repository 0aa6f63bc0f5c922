# Reset and reference-loss scenarios at commit c4e32e0

Each reset of the Resets table of the specification was applied alone in mid-traffic, with
a register access, a frame or a step start in the first cycles after it ended, while the
reference model checked every egress slot, header, CRC, mask, latency and skew. Every run
was made under Verilator, one scenario per build folder:

    python3 tb/run_tb.py NAME --sim verilator --build DIR

The benches of commits 6519601, cd93e26 and c4e32e0 differ only by the relink scenario
and the divider part of ref_loss. reset_first, host_load, relink and five of the older
scenarios were run on cd93e26, resets, smoke_short and stale_p4 on 6519601, and ref_loss on
c4e32e0.

Every scenario, old and new, now carries the ports-in-reset checks of `tb/reset_checks.sv`,
one for each row of the specification's table of ports that refuse transfers in reset. A
reset is taken as in force from the third edge of the target clock at which it is sampled
high, because each link port registers its side's reset once more before using it.

| Scenario | What it runs | Result | Steps timed | Worst latency | Worst skew |
|---|---|---|---|---|---|
| reset_first | core reset three times, left link, right link, host, PLL relock by register, board reset pin | pass | 1,262 | 403 ns | 12 ns |
| host_load | host reset 2.56 us into a program load, reload of the shadow half, swap | pass | 223 | 391 ns | 0 ns |
| ref_loss | reference stopped for 250 us and restored, then the left CLKDIVF output frozen once briefly and once for 27 us | FAIL | 37 | | |
| relink | right link reset eight times, released at each eighth of a step | FAIL | 7,445 | 391 ns | 20 ns |
| resets, smoke_short, stale_p4, full_rate, last_slot, stale_p1, skew_collide, collisions | older scenarios with the new checks active | pass | | 390 to 410 ns | 0 ns, 24 ns in resets |
| faults | older scenario | FAIL, as before: `step 392 (cycle 1098 phase 2) valid mask 00, expected fb on ff` | | | |

The latency and skew of ref_loss are left out because its divider part stalls every step
(below).

## Reset timings

Times come from the testbench's monitors on the domain resets, the register bus requests,
RD# and the sequencer's step starts.

| Reset | Applied by | Held | First access after it ended | Back in service |
|---|---|---|---|---|
| Core, three times | RESET_CONTROL bit 0 | 10.4 to 10.7 us | core STATUS read queued behind the release reaches the core 9 to 10 core cycles after the reset: status 0x00, active half kept, live mask 0 | first step start 16, 37 and 46 core cycles after the reset; every port valid 3 or 4 steps after the first frame that started after it (P = 4) |
| Left link | RESET_CONTROL bit 1 | 5.8 us | PORT_STATUS, CRC_ERRORS and DROPS queued behind the release reach the side 12 link cycles after the reset: status 0x00, link up 0, counters 0 | a frame on the lanes in the first link cycle after the reset (partners forced to send through it), refused; ports rejoined after training |
| Right link | RESET_CONTROL bit 2 | 5.8 us | as for the left side, 12 link cycles | as for the left side |
| Host | RESET_CONTROL bit 3 | 675 ns (640 ns and the release) | five reads waiting in the FIFO device, RD# 3 host cycles after the reset: STATUS shows the kept active half, PROG_WRITES, TIMEOUTS and PROG_ADDR read 0 | at once |
| PLL relock | RESET_CONTROL bit 4 | | SUPERVISOR polled until running, RELOCKS one higher | every port valid again |
| Board | board_reset_n low for 1 us | 1 us | five reads waiting in the FIFO device, RD# 4 host cycles after the host domain left reset: active half 0, SCRATCH, STICKY, RELOCKS and TIMEOUTS 0 | after a reload of half 1 and a swap |
| Loss of the reference | refclk held low for 250 us | until relock | lock fell 21 ns after the reference stopped, both link resets 252 ns and the core reset 292 ns after lock fell (specification 240 to 280 ns and 280 to 320 ns); host range working, link and core ranges 0x02, STICKY bit 2, RELOCKS one higher | running again 14 us after the reference returned, STICKY bits 1 and 2, RELOCKS at least two higher, active half kept, every port valid again |

In host_load the host reset, requested in front of a whole program load, cut the load after
17 of 508 copy words. Those 17 words were found at the places that the specification's
program memory layout gives, every other word of the shadow half was unchanged, no reply
came for the cut command, and after a reload and a swap the new program was checked on
every slot (slot 9 of port 3, which the new program no longer names, was zero in 59 steps).

## Ports-in-reset checks in reset_first

| Row | Cycles or events checked | Failed |
|---|---|---|
| Receive lanes of a side | 1,200 | 0 |
| Transmit lanes of a side, with the send mask | 11,312 | 0 |
| Ingress buffer read | 6,160 | 0 |
| Egress buffer write | 5,806 | 0 |
| Step publication into a side | 10,112 | 0 |
| Frame records into the core | 6,768 | 0 |
| Register bus into a domain | 6,155 | 0 |
| Host FIFO pins | 155 | 0 |
| Program write port | 155 | 0 |

## Failures

ref_loss fails in its divider part. With the left CLKDIVF output frozen and the reference
kept, nothing in the image reacts:

    ERROR: 904774180 ps: left link reset not asserted after its link clock stopped
    ERROR: 905233296 ps: left link range while held: status 00, expected 02
    ERROR: 905781911 ps: STICKY after the divider stop: 00000000, expected 00000008 on 0000001f
    ERROR: 906135000 ps: port 4 step 1334 sent late
    ERROR: 906314005 ps: LINK_FAULTS after the divider stop: status 03, expected 00

The specification (Resets, Link clock fault) asks for the left link reset 320 to 480 ns
after the last link clock edge, STICKY bit 3 and a LINK_FAULTS count, a restart 152 to 160
oscillator cycles after the fault with the FAST_SIM hold, a count for every retry of a
dead divider, and ports 4 to 7 valid in every step throughout. The supervisor at c4e32e0
watches only the core clock, so the frozen framers of ports 0 to 3 hold back the region
release, and the right side's steps go late.

relink fails from the fifth release on. Released in the first four eighths of a step, the
right side rejoins every time. Released in the later four, the partners of ports 4 to 7
never see an egress frame again:

    right side released in eighth 4 of the step: ports did not rejoin
    ERROR: 2390240627 ps: ports did not all return to the valid mask

After a link reset the partners' receivers have lost the image's lanes and can realign
only on IDLE. With L = 16 and steps back to back there is no IDLE between egress frames, and
at c4e32e0 the framers rejoin at the first step published after the core sees them active,
so the partners get anywhere from a few IDLE words to a step of them, depending on the
phase of the release. The link partner model needs eight IDLE words, and a real receiver
would need a whole training. The same failure was first seen in reset_first on the right
side, before a change of the scenario's polling interval moved its right reset 100 ns later.

With the RTL of commit edcdbb2 (link clock supervision, and a side's ports joined in the
core only 1.28 us after the side runs again) and the bench of c4e32e0, ref_loss, relink,
reset_first and host_load pass. In ref_loss there the left link reset came 342 ns after the last link
clock edge and was held 6,097 ns, and LINK_FAULTS read 6 after 27 us of a dead divider.

## Checks seen to fail

Each was made to fail in a scratch copy outside the repository.

| Check | How | Seen |
|---|---|---|
| All nine ports-in-reset rows | every row's condition inverted, smoke_short | every row reported failures |
| Transmit lanes (send mask) | planted: the sequencer's send mask tied to all ports, reset_first | step published to framers 0 to 3 while their side was in reset |
| Host FIFO pins | planted: the bridge drives the data pins in reset, reset_first | data pins driven, from the board reset on |
| Shadow half after a host reset | each word expected one index later, host_load | copy words reported as neither old nor new |
| First core STATUS, PORT_STATUS, host STATUS after the host and board resets | the other active half and link up expected, reset_first | all five reported |
| Reset times after loss of lock, STICKY cause | 5 oscillator cycles allowed, STICKY bit 0 expected, ref_loss | side resets late, STICKY 00000004 against 00000001 |
| Link clock fault checks | the RTL at c4e32e0 | the ref_loss failure above |
| Ports rejoining after a link reset | the RTL at c4e32e0 | the relink failure above |

## Not checked

The new scenarios were run under Verilator only. Under Icarus, smoke_short passes on
c4e32e0 with the ports-in-reset checks active, as the CI smoke run needs. The first access after each reset was
made as early as the bridge allows, waiting in the host FIFO device or queued behind the
release, but it is not forced into exactly the first target cycle: it reached the target 9
to 13 cycles after the reset ended. The oscillator domain is reset only by the board reset
pin, which reset_first applies. A loss of the oscillator and a link clock that runs off
its rate were not simulated.
