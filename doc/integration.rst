Integration notes
=================

The snoop ring goes to the chip as one hard block, ``snoop_ring``. It
contains eight hardened ``ring_stop`` tiles on the switched supply VDD_RING
and its own logic on VDD: the agent-port registers, the isolation clamps, the
APB register block, the power sequencer, the configuration shadows, the reset
pipeline and the clock root. Each agent connects only to the ports of its own
stop, and the ring needs nothing else from the agents. Port and register
layouts are given in the interface note. This note lists what the chip must
provide and what it must keep to.

Every figure names the run that made it. The layouts are those of
stop-route-11 and top-route-08 (top-route-07 with an ECO that changed the
threshold flavour of 1,164 hold cells), and their sign-off runs are
stop-signoff-06 and top-signoff-07. Figures of top-signoff-06, the run of
top-route-07, are given where the ECO left them unchanged. A figure from an
earlier run that no later run repeats keeps that run's name. The flow's last
report reads setup and hold as sign-off does, within 0.1 ps at both levels
(correlation-01).

Outline and pins
----------------

Tile
~~~~

The tile is 117.720 x 58.860 um, with a core of 115.560 x 56.700 um (210
rows) inside a 1.08 um margin, sized at 62.0% utilization (stop-route-11).
Its signals are routed on M2 to M6, and nothing of the tile lies above M6.
The row count is even, so both outer rails are VSS and a copy turned by R180
looks the same from outside.

====== ===== ===== ================================ ==========================================
Edge   Layer Pins  Ports                            Placement
====== ===== ===== ================================ ==========================================
west   M4    344   ``req_in_*``, ``presp_out_*``    every third track (0.144 um), centred on
                                                    the core, rail 0 in the lower half, the
                                                    request slot below the partial response
east   M4    344   ``req_out_*``, ``presp_in_*``    at the height of the west partner
north  M5    538   ``agt_*``                        port order, evenly spread
south  M5    43    ``clk``, ``stop_rst``,           port order, evenly spread, ``clk`` in the
                   ``stop_id``, ``cfg_*``,          middle
                   ``sts_*``, ``scan_*``,
                   ``test_mode``
face   M6          VDD_RING, VSS                    the grid's M6 straps, 5.4 um pitch
====== ===== ===== ================================ ==========================================

Pin counts are those of the tile's abstract (stop-route-11).

Top
~~~

The top is 496.098 x 141.750 um (top-route-07). Its bands run from south to
north as below, with a 0.54 um halo between each strip or the spine and its
stops.

===================== ================ =============================================
Band                  y (um)           Contents
===================== ================ =============================================
south strip           1.08 to 6.48     20 rows, port logic of stops 4 to 7
lower stop row        7.02 to 65.88    stops 4 to 7, R180
spine                 66.42 to 77.22   40 rows, APB block, sequencer, shadows,
                                       status, reset pipeline, clock root
upper stop row        77.76 to 136.62  stops 0 to 3, R0
north strip           137.16 to 140.67 13 rows, port logic of stops 0 to 3
===================== ================ =============================================

======= ========= ========= ======
Stop    x (um)    y (um)    Orient
======= ========= ========= ======
u_stop0 9.072     77.760    R0
u_stop1 129.168   77.760    R0
u_stop2 249.264   77.760    R0
u_stop3 369.360   77.760    R0
u_stop4 369.360   7.020     R180
u_stop5 249.264   7.020     R180
u_stop6 129.168   7.020     R180
u_stop7 9.072     7.020     R180
======= ========= ========= ======

Positions are the lower left corner of each placed outline (top-route-07),
and the stops are placed FIRM. All eight use the same abstract, and the lower
four are turned by R180, so no second view of the tile exists. The lower row
runs from east to west, so stop 4 lies under stop 3 and stop 7 under stop 0.
At this tile width the turned pins fall on the M5 tracks with the lower row
directly under the upper one. R180 also swaps a tile's ring edges, so the
request rail runs from stop 0 to stop 3 along the upper row, turns down at
the east end to stop 4, runs west to stop 7 and turns up at the west end to
stop 0. Partial responses run the other way. Each hop in a row crosses a
2.376 um channel as a straight M4 wire. The U-turn channels are 9.072 um wide
in the west and 9.018 um in the east, in both rows, under the specification's
10 um. All 2,752 ring nets are plain wires without a top cell
(top-route-07).

====== ========== ====== ===================================== ==================================
Edge   Layer      Pins   Ports                                 Placement
====== ========== ====== ===================================== ==================================
north  M5         538    ``agtN_*``, N = 0 to 3                straight out from stop N's pin of
                  each                                         the same name
south  M5         538    ``agtN_*``, N = 4 to 7                the same, so under R180 they run
                  each                                         from east to west in port order
west   M4 and M6  159    ``clk``, ``pclk``, ``rst_n``,         centred on the spine, alternating
                         ``presetn``, ``apb_*``,               between the layers on every second
                         ``pwr_ring_req``, ``pwr_ring_good``,  track, in the netlist's port
                         ``agt_ready``, ``scan_en``,           order from the north
                         ``test_mode``, ``scan_in[33:0]``,
                         ``scan_out[33:0]``
face   M9                VDD, VDD_RING, VSS                    2.3 um straps in sets of three
                                                               every 10 um, see Bumps
====== ========== ====== ===================================== ==================================

Pin counts are those of the block's abstract (top-route-07). The top routes
signals on M2 to M7. M8 and M9 carry only VDD, VDD_RING and VSS.

Clocks
------

======== ============ ============ ===========================================
Clock    ``func``     ``shift``    Relation
======== ============ ============ ===========================================
``clk``  1.0 GHz      100 MHz      core clock of the top and the stops
``pclk`` 100 MHz      100 MHz      asynchronous to ``clk`` in ``func``, in
                                   phase with it in ``shift``
======== ============ ============ ===========================================

Both clocks are timed with 30 ps of setup and 10 ps of hold uncertainty in
both modes. The clock enters on the west edge at the spine. The tree starts
from one root buffer in the ``spine_root`` box at the centre of the spine
(x 245.6 to 250.6 um, y 66.42 to 77.22 um in top-route-07), beside the eight
stop clock gates. The tile's clock pin is in the middle of its south edge. The
top's tree drives each stop's clock pin early by the tile's insertion delay,
read from the tile's timing model, so that the stop registers and the top's
agent-port registers see the same arrival.

================================================ ============== ======== ============== ==============
Figure, ps                                       SS             TT       FF             Run
================================================ ============== ======== ============== ==============
tile insertion delay, as the top read it         176.7 to 179.1          95.8 to 96.5   top-route-07
tile registers, mean, from the tile's clock pin  183.2          128.9    99.0           stop-signoff-06
stop clock pins, from the block's ``clk``        329.8 to 342.8          189.7 to 199.6 top-route-07
stop registers against the agent-port mean       -5.3 to +6.6            -3.6 to +6.3   top-route-07
``clk`` port registers, mean                     516.1          372.7    289.9          top-signoff-06
``clk`` port registers, worst against the mean   17.6           12.9     10.1           top-signoff-06
``pclk`` port registers, mean                    523.0          373.3    286.6          top-signoff-06
================================================ ============== ======== ============== ==============

The sign-off limit on the spread of the ``clk`` port registers is 50 ps.

Agent registers
~~~~~~~~~~~~~~~

The agent and APB budgets count from the mean clock arrival at the block's
port registers, not from the clock pins. The chip must therefore clock the
agents' registers that face these ports at that arrival, which is 516 ps after
the block's ``clk`` pin at SS (top-signoff-06), and treat the ``clk`` pin as a
sink with that insertion delay. The same holds for the APB master against the
``pclk`` figure. An agent register clocked *d* ps early takes *d* from the
hold margin of the block's inputs, which are padded only for a launch at the
mean edge, and *d* from its own setup on the block's outputs. Clocked *d* ps
late, it takes *d* from the 450 ps input budget and from its own hold on the
outputs.

Shift
~~~~~

In ``shift`` both clocks run at 100 MHz and are timed together, so they must
reach the ``clk`` and ``pclk`` pins in phase. Inside the block nine BUFx4
ahead of the ``pclk`` tree bring the ``pclk`` registers just ahead of the mean
``clk`` arrival (547.0 against 559.5 ps at SS after the tree, top-route-07).
They are left early on purpose, because the ``clk`` to ``pclk`` paths of the
status snapshot are shorter than the ``pclk`` to ``clk`` paths of the
configuration handshake. In ``shift`` top-route-07 kept +523.9 ps of setup at
SS and +10.1 ps of hold at FF.

Port timing
-----------

The agent and APB budgets are the specification's, and the others those of
the sign-off configuration. Delays count from the mean arrival at the port
registers of the clock named.

======= ======= ================ ===== ==================================
Clock   Mode    Max              Min   Ports
======= ======= ================ ===== ==================================
clk     func    450 ps           0     ``agt*`` inputs
clk     func    450 ps           0     ``agt*`` outputs, ``agt_ready``
clk     shift   4.5 ns           0     ``agt*`` inputs and outputs
pclk    both    4 ns             0     ``apb_*`` inputs and outputs
clk     func    450 ps           0     ``pwr_ring_req``
clk     both    100 ps in func,  0     ``scan_in[32:0]``, ``scan_en``,
                1 ns in shift          ``test_mode``, ``scan_out[32:0]``
pclk    both    1 ns             0     ``scan_in[33]``, ``scan_out[33]``
======= ======= ================ ===== ==================================

``pwr_ring_good``, ``rst_n`` and ``presetn`` are asynchronous. Each is bounded
to one period of the clock that takes it, from the pin to its synchronizer,
and has no hold or removal check.

``apb_pready`` is 1 in the access phase of every transfer, so every access
takes two ``pclk`` cycles. Writes reach the ``clk`` domain by handshake and
take effect within 12 ``pclk`` cycles, and a status read may lag by as much.

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output as
loaded with 5 fF. Cells and wires are derated by 5% early and late. Sign-off
holds ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``.
Agent outputs leave a stop register and pass a clamp and a port buffer in the
top, and hold repair can put hold buffers between the two. Agent inputs are registered in the top, in the strip next to their stop.

The minimum delays are 0 on every timed port, so each side meets its own hold
against a launch at the mean clock edge. The block's hold padding rests on
this. Its agent inputs missed hold by up to 44 ps at FF before repair
(top-cts-02), and the padding covers them only for data that changes no
earlier than the mean edge. An agent must therefore not change an input of the
block before that edge.

============================================ =========== ===============
Figure                                       Slack       Run
============================================ =========== ===============
setup, ``func``, SS, whole top               +52.8 ps    top-signoff-07
hold, FF, whole top                          +10.1 ps    top-signoff-07
output setup, ``func``, SS                   +73.7 ps    top-signoff-07
output hold, ``func``, FF                    +78.5 ps    top-signoff-07
``agt*`` outputs, SS, flat timing            +58.9 ps    checks-final
``rst_n`` recovery, SS                       +595 ps     top-signoff-07
============================================ =========== ===============

The flat figure comes from timing the top with the stop netlists and both
levels' parasitics in place of the tile's timing model. The tile's view
gives a stop's clock-to-output about 54 ps shorter than its netlist does, so
hold cells that the top placed behind a clamp first left agent outputs of
stop 5 up to 13.3 ps short in flat timing (top-signoff-06). An ECO stage on
the routed top gives every hold cell between a clamp and an agent output its
LVT twin (top-route-08). Flat timing now reads the worst agent output,
``agt5_snoop_data[171]``, at +58.9 ps at SS, and the agent outputs keep at
least +51.1 ps of hold at FF (checks-final).

Agent protocol
--------------

The interface note states every rule, and the main ones are repeated here.

- A request goes on the rail that bit 0 of its line address selects, only
  with a request credit (4 per rail) and only if ``agt_ready`` was high in the
  cycle before. Requests are still taken for ``GRACE`` = 2 cycles after
  ``agt_ready`` falls, and a later one is ignored and returns no credit.
- A snoop credit goes back when the agent takes the snoop into its own queue,
  not when it answers, because four credits cover only four cycles of the
  six-cycle credit loop.
- The answer must be valid at the block input within ``WINDOW`` = 4 cycles
  after the snoop was valid at the output. The window binds the agent, since
  an answer two or more cycles late can be taken for the next snoop under the
  same handle (the protocol models note, Rules for the specification).
- An agent sets the claim, with its request's tag, in every answer to a snoop
  of a line while its own request to that line is queued, in flight, or
  granted with its ``ocm_back`` pulse not yet received. It decides this when
  the snoop is delivered, not when it answers.
- Combined responses leave in the order in which they complete, not in the
  order of the requests, and carry the request's tag.
- Tags stay unique among an agent's requests on a rail until their claim
  intervals close. A retried request's tag is free once its combined response
  has arrived, and a granted request's once its ``ocm_back`` pulse has arrived
  as well.

Outcome side band
~~~~~~~~~~~~~~~~~

After resolving a request, the originating stop sends its outcome once round
the request rail. Every other stop shows it to its agent on ``ocm_valid`` and
``ocm_data`` (tag in 7:0, originator in 10:8, granted in 11). One cycle after
the last other stop has shown it, the originating stop pulses ``ocm_back`` to
its own agent. The pulse carries no data. The *n*-th pulse on a rail belongs
to the *n*-th combined response delivered on that rail. Neither port has a
credit, so an agent must take one outcome and one pulse per rail in every
cycle.

============================================== ============
Event, no contention                           Cycle
============================================== ============
request valid at the block input               0
combined response valid at the output          28
outcome at the agent of stop O + *k*           29 + *k*
``ocm_back`` at the originator's agent         37
============================================== ============

- An agent changes the state of a snooped line only on a granted outcome for
  the request that snooped it. An owner therefore keeps its data when that
  request is retried.
- An agent that answered owner neither evicts nor writes back the line until
  the outcome of that snoop has arrived (the protocol models note, Rules for
  the specification).
- A requester granted a read for ownership takes the line modified only at
  its ``ocm_back`` pulse. Until then a sharer that the outcome has not reached
  may still hold a copy, and the requester answers snoops of the line from
  its old state with the claim set.

The side band carries a parity bit. A stop that finds it wrong shows nothing
to its agent and pulses ``sts_mce`` instead, so an agent never acts on a
damaged outcome (be141e5). The machine check then calls for the recovery
given under Reissue.

Reissue
~~~~~~~

After a combined response with granted low, the agent waits
16 x *attempt* + 4 x *stop* cycles before it reissues the request, where
*attempt* counts from 1 and *stop* is the agent's stop number. The wait runs
from the cycle in which the combined response is valid at the output to the
cycle in which the reissued request is valid at the input, and the agent
reissues when it ends. The stop term spreads requesters of one line apart.

Of two requests to one line that cross, the one from the lower-numbered
originator wins. Three or more can all be retried, and progress then rests on
the reissue wait alone. Note that this progress was shown only in a reduced
model that reissues exactly when the wait ends, not for agents that reissue
later (the protocol models note, Open items).

When ``agt_ready`` falls and rises again, every request without a combined
response is cancelled. The agent reissues them, drops its pending snoops and
answers, and starts all credit counts again at 4.

After any machine check the ring's state is not guaranteed, and software
recovers it with a power cycle through ``PWR_CTRL``. A drain timeout
(``MCHK_STATUS`` bit 8) counts as a machine check, because it can cut outcomes
in flight and a snooper may then miss a granted outcome.

Resets
------

=============== ============================ =====================================
Reset           Path inside                  What it does alone
=============== ============================ =====================================
``rst_n``       asserted asynchronously,     resets the ``clk`` side of the top
                released through a           with the clamps enabled, ``stop_rst``
                two-flop synchronizer on     asserted, ``pwr_ring_req`` low and
                ``clk``                      ``agt_ready`` low. The sequencer
                                             waits to see ``pwr_ring_good`` low,
                                             reloads the shadows from the APB
                                             block and powers the ring up unless
                                             ``PWR_CTRL`` asks for it off.
                                             Outstanding requests are cancelled.
``presetn``     asserted asynchronously,     resets the APB registers and the
                released through a           snapshot. The shadows, counters and
                two-flop synchronizer on     the running ring are not touched,
                ``pclk``                     and the next write transfers only
                                             its own register.
``stop_rst``    internal, from the           resets every stop in the same cycle,
                sequencer through two        held for 16 cycles in each power-up
                registers per stop in the
                spine column under it
=============== ============================ =====================================

Every other register has a synchronous reset. The four flops of the two
synchronizers are the only ones with an asynchronous clear, and they stay out
of the scan chains. The stop reset pipelines are of equal depth, so the stops'
slot counters agree after every reset.

- APB accesses during ``presetn`` see ``apb_pready`` low. The first access
  after release completes normally, and a read before the next snapshot
  returns the reset value.
- The first request in the cycle after ``agt_ready`` rises is taken.
- Started from unknown registers with both resets low and both clocks
  running, the final netlist drives every valid and credit output,
  ``agt_ready``, ``pwr_ring_req``, ``apb_pready``, ``apb_pslverr`` and
  ``apb_irq`` to known values from the fourth ``pclk`` cycle of reset
  (checks-final).

Power
-----

Power intent
~~~~~~~~~~~~

============ ========= ============== ========================================
Domain       Supply    Elements       States
============ ========= ============== ========================================
``PD_TOP``   VDD       the top        ON at 0.7 V
``PD_RING``  VDD_RING  ``u_stop0`` to ON at 0.7 V, or OFF
                       ``u_stop7``
============ ========= ============== ========================================

Both supplies share VSS and have the same voltage, so there is no level
shifter. VDD_RING is switched by the package regulator, and there is no switch
cell on the die. The UPF has no state with VDD off, so VDD must be on
whenever VDD_RING is. Isolation is at the parent, on VDD, by clamps that the
RTL instantiates from ordinary cells. While ``iso_enable`` is high, every stop
output that enters the top is held at 0, and ``sts_idle`` at 1. The UPF's
isolation strategies describe these clamps, and no further isolation cell is
to be inserted. Ring hops from stop to stop stay on VDD_RING and are not
isolated. There is no retention. The stops reset on every return of VDD_RING,
and the configuration stays in the top.

The UPF of both levels is kept in ``upf/``. ``snoop_ring.upf`` describes the
block as above. ``ring_stop.upf`` holds the ``PD_RING`` domain alone, with
its two states and no retention, for a run of the tile by itself. It has no
isolation, since the clamps stand in the top.

Regulator handshake
~~~~~~~~~~~~~~~~~~~

=================== ===== ===================================================
Port                Dir   Meaning
=================== ===== ===================================================
``pwr_ring_req``    out   1 asks for VDD_RING on, 0 lets it fall
``pwr_ring_good``   in    1 when VDD_RING is in range, asynchronous
=================== ===== ===================================================

The two form a four-phase handshake. The regulator must keep to these rules:

- It raises ``pwr_ring_good`` only once VDD_RING is in range after
  ``pwr_ring_req`` has risen.
- It lowers ``pwr_ring_good`` after ``pwr_ring_req`` falls, at the latest
  when VDD_RING leaves its range, and keeps it low until the supply is back in
  range after the next request.
- It may change ``pwr_ring_good`` at any time, since the block synchronizes
  it with two flops.
- From release 1.1 it needs at least 128 ``clk`` cycles from raising
  ``pwr_ring_good`` to the release of the stop reset. The stops leave reset in
  the cycle in which ``agt_ready`` rises, ``SETTLE_COUNT`` plus 22 cycles
  after the rise of ``pwr_ring_good``: 150 cycles at the reset value of
  release 1.1 and 86 at that of release 1.0. Software that writes
  ``SETTLE_COUNT`` must keep it at 0x6A or more.

=== ================================================================ ==========================
No. Step                                                             Time
=== ================================================================ ==========================
1   power-up: ``pwr_ring_req`` rises, only after good was seen low
2   the regulator raises ``pwr_ring_good``                           the regulator's own
3   good seen high, then the settling count                          ``SETTLE_COUNT`` cycles,
                                                                     0x80 after reset (0x40
                                                                     in release 1.0)
4   stop clocks run with ``stop_rst`` held                           16 cycles
5   ``stop_rst``, clamps and agent inputs released, then
    ``agt_ready`` high once the shadows hold the configuration
6   power-down: ``agt_ready`` falls, requests still taken            2 cycles
7   drain until every stop is idle and the port registers are empty  at most ``DRAIN_LIMIT``
                                                                     cycles, 0x400 after reset
8   clamps on, ``stop_rst`` asserted, stop clocks gated once the
    reset has reached the stops, ``pwr_ring_req`` falls
=== ================================================================ ==========================

``pwr_ring_req`` leaves a sequencer register and is timed like an agent
output, 450 ps from the mean ``clk`` arrival. ``pwr_ring_good`` is bounded to
one ``clk`` period from the pin to its synchronizer and has no hold check. In
``test_mode`` a gate after the sequencer's register holds ``pwr_ring_req``
high, so that shifting the sequencer cannot drop the ring supply.

Bumps
~~~~~

The drop analysis assumes a bump array of 10 columns and 3 rows at a 50 um
pitch with 16 um pads, centred on the die (top-route-07). The bump in column
*i* and row *j* is on VDD_RING, VDD or VSS for (*i* + *j*) mod 3 = 0, 1 or 2,
so each net has 10 bumps. The chip's bump map must put a bump of the same net
over each of these positions, or the drop must be analysed again.

======= ========== ========== ========== ========== ========== ========== ========== ========== ========== ==========
y (um)  x = 23.049 73.049     123.049    173.049    223.049    273.049    323.049    373.049    423.049    473.049
======= ========== ========== ========== ========== ========== ========== ========== ========== ========== ==========
120.875 VSS        VDD_RING   VDD        VSS        VDD_RING   VDD        VSS        VDD_RING   VDD        VSS
70.875  VDD        VSS        VDD_RING   VDD        VSS        VDD_RING   VDD        VSS        VDD_RING   VDD
20.875  VDD_RING   VDD        VSS        VDD_RING   VDD        VSS        VDD_RING   VDD        VSS        VDD_RING
======= ========== ========== ========== ========== ========== ========== ========== ========== ========== ==========

Each M9 set puts its VDD strap under the centre of a bump column, with
VDD_RING 3.33 um to the west and VSS 3.33 um to the east. A pad joins every M9
strap of its net that it covers: two for a VDD_RING bump (x - 3.33 and
x + 6.67 um), one for VDD (x) and two for VSS (x + 3.33 and x - 6.67 um). The
analysis feeds each such strap at five points 3.2 um apart along the pad, from
y - 6.4 to y + 6.4 um. That gives 100 feed points for VDD_RING, 50 for VDD and
100 for VSS, written by the floorplan stage of top-route-07 from the straps as
built and carried unchanged by the top's sign-off configuration.

Drop and power
~~~~~~~~~~~~~~

The specification allows 3% static drop on each supply at 1.25 times the peak
workload, which is 2.4% at the workload that the bench runs. The drops of the
two levels add on VDD_RING, so 2.0% is the top's share (its mesh, for both
supplies) and 0.4% the tile's (its grid).

=============== ========== ======== ====================== ===============
Level, net      Drop       Drop     Where                  Run
=============== ========== ======== ====================== ===============
top, VDD        0.77%      5.4 mV   a clock buffer in the  top-signoff-06
                                    south strip
top, VDD_RING   1.72%      12.0 mV  under stop 2           top-signoff-06
top, VSS        1.44%      10.1 mV  under stop 5           top-signoff-06
tile, VDD_RING  0.266%     1.86 mV  a clock buffer in the  stop-signoff-06
                                    west of the tile
tile, VSS       0.332%     2.32 mV  a clock leaf buffer    stop-signoff-06
                                    at the west edge
=============== ========== ======== ====================== ===============

The two levels together come to 1.98% on VDD_RING and 1.77% on VSS, against
the 2.4% of the specification. The top's figures are an estimate, because the
tile's timing view carries no power. Each stop draws the 12.2 mW that the
top's sign-off configuration sets, which is also what the tile's own run
measures (stop-signoff-06).

==================================== ========== ===============
Power at the workload, TT, ``func``  Value      Run
==================================== ========== ===============
one stop                             12.2 mW    stop-signoff-06
the block                            105.2 mW   top-signoff-06
of it the eight stops, VDD_RING      97.6 mW    top-signoff-06
of it the top's own logic, VDD       7.6 mW     top-signoff-06
==================================== ========== ===============

The activity comes from a simulation without cell delays, so glitch power is
not included.

Test
----

``scan_en`` selects shift. ``test_mode`` holds the clamps released, the stop
clocks running and ``pwr_ring_req`` high, so VDD_RING must be on during scan
test. In functional use both must be held at 0. ``test_mode`` high with
``scan_en`` low changes nothing in function (the testbench notes, Runs).
Shift runs at 100 MHz on both clocks, in phase.

=========== ======== ======== ========================== ================================== ===============
Chains      Owner    Clock    Flops                      Order                              Run
=========== ======== ======== ========================== ================================== ===============
4N to 4N+3  stop N   ``clk``  1,309, 1,309, 1,309,       chain *k* of a stop fills the      stop-route-11
                              1,306                      *k*-th of four strips from the
                                                         tile's west edge, climbing its
                                                         west half and coming down its
                                                         east half
32          top      ``clk``  2,663                      from the west pins along the north top-route-07
                                                         strip, taking the spine's flops
                                                         where it passes the middle, then
                                                         back along the south strip
33          top      ``pclk`` 453                        the APB block, column by column    top-route-07
=========== ======== ======== ========================== ================================== ===============

A stop's chain *k* runs from ``scan_in[4N+k]`` through the stop and back
through the stop's status clamps, which ``test_mode`` holds released, to
``scan_out[4N+k]``. Both ends of a stop chain lie near the tile's south pins.
In the lower row the tile is turned, so its chain 0 lies at the east end of
the stop. No chain crosses between supplies.

- The scan flop has only an inverted output, so every stage inverts. Chains of
  odd length (1,309, 2,663 and 453 flops) return the shifted data inverted,
  and the 1,306-flop chains return it true.
- Each synchronizer's first stage is followed in its chain by its own second
  stage. The four reset synchronizer flops are in no chain.
- Chain 32 sets the shift time, 2,663 cycles or 26.6 us per load at 100 MHz.
- All 34 chains (44,980 scan flops) pass a shift of alternating, all-ones,
  all-zeros and random bits on the final netlists of both levels
  (checks-final). Capture is not simulated (the project checks note, Limits),
  and the equivalence check compares the netlist with ``scan_en`` at 0 only
  (stop-signoff-06, top-signoff-06).

Hand-off views
--------------

``make handoff`` builds the hand-off folder from the final databases of both
levels, and ``make views`` copies its text views into ``views/``, where they
are committed. The folder's manifest (``MANIFEST.txt``) gives the size,
SHA-256, run, commit and command of every file. The committed manifest comes
from a clean checkout of release 1.0 (commit 1cf7d9a, run
handoff-20261221T0946Z), so no entry is marked ``-dirty``; the text views it
lists are equal, byte for byte, to those committed with the release. The GDS
and SPEF files carry the time at which they were written (the GDS library
dates and the SPEF ``*DATE`` line), so their checksums change from one build
to the next while their sizes and contents do not; the final DEF's checksum
is the one that repeats build for build.

=================================================== ================================================= =========
Files                                               Contents                                          In views/
=================================================== ================================================= =========
``snoop_ring.gds``, ``ring_stop.gds``               layouts, the block's with the tile's cells merged no
``snoop_ring.lef``                                  the block's abstract                              no
``ring_stop.lef``                                   the tile's abstract                               yes
``ring_stop_SS.lib``, ``ring_stop_TT.lib``,         the tile's timing views, without an input driver  yes
``ring_stop_FF.lib``
``snoop_ring.v``, ``ring_stop.v``                   netlists without fill, decap and tap cells        no
``snoop_ring_physical.v``, ``ring_stop_physical.v`` netlists with every cell and the supply pins      no
``snoop_ring.spef``, ``ring_stop.spef``             parasitics of the final stage                     no
``snoop_ring_func.sdc``, ``snoop_ring_shift.sdc``   the block's constraints in each mode              yes
``ring_stop_func.sdc``, ``ring_stop_shift.sdc``     the tile's constraints alone                      yes
``ring_stop_func_in_top.sdc``,                      the tile's constraints inside the block, without  yes
``ring_stop_shift_in_top.sdc``                      an input driver
``snoop_ring.upf``, ``ring_stop.upf``               copies of ``upf/``                                yes
``MANIFEST.txt``                                    the manifest                                      yes
=================================================== ================================================= =========

``make signoff`` builds the folder again before sign-off, and both sign-off
runs found the committed views equal to the rebuilt ones (stop-signoff-06,
top-signoff-06). Each level has one SPEF for SS, TT and FF, because the
kit's extraction rules hold a single model. The constraints are written
behind that SPEF with propagated clocks. Their output delays stand against the clock edge, with
the reference register's arrival already taken off as sign-off reads it
(correlation-01), and their input delays keep their reference pins.

Revision 1.1
------------

Release 1.1 is release 1.0 with one functional change: ``SETTLE_COUNT``
resets to 0x80 instead of 0x40, in the APB register, its launch copy and the
``clk``-side shadow, so that the stops leave reset 150 cycles after
``pwr_ring_good`` rises in the first power-up after ``rst_n`` (the
specification, Revision 1.1). No port, pin, clock or constraint changes, and
the tile is release 1.0's, whose sign-off stands (stop-signoff-06, and again
unchanged in stop-signoff-08).

========================= ============================ ============================
Item                      Release 1.0                  Release 1.1
========================= ============================ ============================
``SETTLE_COUNT`` reset    0x40                         0x80
first stop reset release  86 cycles after good rises   150 cycles
ports and pins            --                           unchanged (frozen check)
top cells, routed         27,214                       27,211 (10 added, 13 removed)
setup at SS, ``func``     +52.8 ps                     +52.8 ps
hold at FF                +10.1 ps                     +10.1 ps
========================= ============================ ============================

The change was made as an ECO on release 1.0's routed top, because release
1.0 had been handed off. ``rtl/`` and ``tb/`` keep release 1.0, and make
applies the patches in ``eco/`` to a copy under ``build/``. The patched top is
synthesized with the released settings, and ``flow/top/eco_netlist.tcl``
takes the fan-in cones of the six changed registers into the routed
database, legalises the ten new gates with every released cell locked and
routes again only the nets whose pins changed (eco-route-03). Release 1.0
carries no spare cells, so the ECO touches every layer it routes on.

Views that changed are the top's GDS, both netlists, the SPEF and the two
SDC files, whose output delays move by less than 0.02 ps with the clock
arrivals that the new parasitics give. The top's LEF abstract and UPF, and
every view of the tile, are byte for byte those of release 1.0. ``make
handoff`` builds ``build/handoff_1.1`` beside ``build/handoff``, and the text
views of release 1.1 are committed in ``views/release-1.1``. The hand-off of
release 1.1 runs release 1.0's rules on the ECO's build folder, so its
manifest names the top's rules (``make route-top``, ``make gds-top``) for
files that ``make route-eco`` and ``make gds-eco`` wrote with the same
scripts. Release 1.0's
final DEF checksums, which repeat build for build, are
e1d78d621cb81630bbc18bc9deeb3fde0e357e17d3bfa687cc25d633f012ad68 (top) and
f6da008acc05c62f9b878460897f5d94da8a5ae4b53279a46a1aac6c3e052842 (tile);
the ECO's final DEF is
3fc7abc89cdbef6cb58d3c218479ff0c24397d915046543eb149fbd927e5d4a9.

The runs of release 1.1 are eco-route-01 to eco-route-03 (the ECO),
eco-signoff-01 to eco-signoff-04 (its sign-off), eco-timing-01 (setup and
hold beside release 1.0) and eco-release-01 (``make signoff`` under the
release bars from a clean clone of commit 2464007, in which all three
sign-off runs passed and the final DEFs repeated bit for bit).

Revision 1.2
------------

Release 1.2 lays out the tile again for power, with the same RTL, function,
outline, pins, pin order and abstract, and puts it under release 1.1's routed
top, which does not change. Each tile draws 10.15 mW at the sign-off
workload against 12.15 mW in release 1.0 (power-signoff-02), and the top
89.2 mW against 105.2 mW (top12-signoff-01). The causes and fixes are in
the tile power notes.

What changes for the chip team:

- The tile's Liberty views at SS, TT and FF (``views/release-1.2``), its
  constraints and its netlists, SPEF and GDS. The top's GDS carries the new
  tile, and the top's own views are release 1.1's.
- The tile's flops are clock-gated by enable. Synthesis inferred 244 gates
  (``ICGx1_ASAP7_75t_R``, named ``clockgate$_N``) beside the table's 96. Their
  test enable is ``scan_en``, so every flop shifts in ``shift`` mode.
- 300 spare cells in 15 groups, on a grid of five columns and three rows over
  the core, placed and locked. Each group holds four ``INVx2``, two
  ``BUFx2``, three ``NAND2x1``, three ``NOR2x1``, two ``AOI22x1``, two
  ``OAI22x1``, one ``AO22x1`` (a multiplexer with an inverter on the select,
  since the library has no two-input multiplexer) and two ``SDFHx1``, all in
  RVT. Their area is 35.9 um2 and their leakage 0.03 uW at TT.

================================ ======================================
Object                           Name
================================ ======================================
group at column c, row r         ``spare_c_r_*`` (c 0 to 4 from the west,
                                 r 0 to 2 from the south)
spare cell k of a group          ``spare_c_r_k``, k 0 to 18 in the order
                                 above
tie-low cell of a group          ``spare_c_r_tie``
its net, on every spare input    ``spare_c_r_low``
================================ ======================================

Every input of a spare gate reads its group's tie-low cell, and every output
is open. The spare flops are clocked by ``clk`` and sit on the scan chains
(their ``SI``, ``SE`` and ``QN``), with ``D`` tied low. A metal-only change
can therefore rewire any of them. The flops count in the tile's clock power
(35 uW for the 30 of them).

What does not change: function, registers, ports, pins and their order, the
LEF abstract (byte for byte release 1.0's, checked by ``make gds-top-1.2``),
the UPF, the top's database and constraints, and the scan chain ports.
Timed with the new tile's views, the top's setup at SS falls from +52.8 to
+33.8 ps and its hold at FF from +10.1 to +1.4 ps, on the stops' ports and
the top's scan inputs into them (top12-signoff-01). Both still pass, and the
top was not changed for them. The chains are 30 flops
longer in all, by the spare flops (1,316, 1,316, 1,316 and 1,315 flops).

================================ ======================== ========================
Figure                           Release 1.0              Release 1.2
================================ ======================== ========================
tile power at TT, workload       12.15 mW                 10.15 mW
clock power of the tile          2.43 mW                  2.23 mW
setup at SS / TT / FF, func      +20.7 / +57.2 / +75.1 ps +22.0 / +59.6 / +80.6 ps
hold at SS / TT / FF, both modes +31.0 / +20.3 / +11.4 ps +28.9 / +18.8 / +10.6 ps
setup at SS / TT / FF, shift     +9,020.7 / +9,057.2 /    +9,022.0 / +9,059.6 /
                                 +9,075.1 ps              +9,080.6 ps
mean clock arrival, SS / FF      183.1 / 99.1 ps          199.6 / 106.0 ps
cells after synthesis            27,131                   26,737
cells placed / routed            30,267 / 32,575          29,852 / 32,377
clock gates                      96                       340
hold cells / repair buffers      2,206 / 1,917            2,167 / 1,556
spare cells                      0                        300
SLVT share                       16.0%                    16.1%
static drop on VDD_RING, tile    0.33%                    0.26%
flat setup at SS / hold at FF    +29.5 / +10.1 ps         +33.4 / +7.9 ps
================================ ======================== ========================

The tile figures are power-signoff-02's, and the flat figures are
checks-1.2's against release 1.1's (eco-release-01). The tile's registers
sit later behind its clock pin, because most of them now hang behind a
clock gate, and the top is balanced to release 1.0's arrival. Flat hold at
FF therefore falls by 2.2 ps, on a scan input that the top drives into stop
3.

Release 1.2's final DEF checksums are 50512a9a618127e6f40079909c9cd1614c7c64ef796f9a7770dd9ee026bd55df (tile) and release 1.1's
3fc7abc89cdbef6cb58d3c218479ff0c24397d915046543eb149fbd927e5d4a9 (top).
``make handoff`` builds ``build/handoff_1.2``, whose text views are
committed in ``views/release-1.2``.

Revision 1.3
------------

Release 1.3 changes the configuration transfer and the outstanding count of
release 1.2, in one change that was laid out once. Both levels were laid out
again from the patched RTL: the tile with release 1.2's settings, as a
drop-in with release 1.0's abstract, and the top with its own settings and
the new tile's views.

- **Configuration over ``presetn``.** Each transfer carries a mask of the
  registers written since the last one, and the ``clk`` side loads only those
  shadows. A transfer launched while ``pclk`` sees the reload that ``rst_n``
  asks for carries a mask with every bit set, and the reload ends only with
  the capture of such a transfer, so that a write whose transfer crosses the
  reset no longer ends it (Revision 1.4). ``presetn`` alone
  followed by a write of another register therefore leaves ``SNOOP_EN``,
  ``PWR_CTRL``, ``DRAIN_LIMIT`` and ``SETTLE_COUNT`` in the ring as they were
  (the specification, Resets; the interface note, Resets).
- **Outstanding count.** A request counts against ``N_OUT`` until its
  combined response is delivered, which bounds the table and the
  combined-response queue, and the requests whose outcome has not been sent
  are counted apart, up to ``N_OUT`` + 2, with ``N_OUT`` + 2 places in the
  outcome queue (the specification, Request rail). The ring keeps two
  snoops and two combined responses per cycle with staggered starts and with
  agents that free their response buffers up to 2 cycles late.

What changes for the chip team:

- Every view of both levels but the abstracts and the UPF: the tile's Liberty
  at SS, TT and FF and its constraints (``views/release-1.3``), and both
  levels' netlists, SPEF and GDS, and the top's constraints.
- Agents may free combined-response buffers late and start at any time, and
  the ring still carries two snoops and two combined responses per cycle.
- Software may rely on ``presetn`` alone to leave the ring as configured. A
  read after ``presetn`` still returns the reset values until each register
  is written again.

What does not change: ports, pins and their order at both levels, the
outlines, the tile's abstract (byte for byte release 1.0's, checked by
``make gds-top-1.3``), the top's abstract (byte for byte release 1.1's in
``build/handoff_1.1`` and ``build/handoff_1.3``), the UPF, the register map, the uncontended latency of
28 cycles and the spare cells of release 1.2. The top's frozen check found
its ports, pins, pin order and outline unchanged against release 1.1's top
(repair-signoff-04).

================================ ======================== ========================
Figure                           Release 1.2              Release 1.3
================================ ======================== ========================
tile power at TT, workload       10.15 mW                 10.00 mW
top power at TT, workload        89.2 mW                  88.4 mW
setup at SS, ``func``, tile      +22.0 ps                 +19.8 ps
hold at FF, tile                 +10.6 ps                 +10.7 ps
setup at SS, ``func``, top       +33.8 ps                 +59.4 ps
hold at FF, top                  +1.4 ps                  +10.9 ps
flat setup at SS / hold at FF    +33.4 / +7.9 ps          +34.3 / +10.7 ps
mean clock arrival in the tile,  199.6 / 106.0 ps         224.9 / 118.4 ps
SS / FF
tile registers / cells after     5,233 / 26,737           5,279 / 26,932
synthesis
tile utilization at sizing       61.9%                    62.3%
top cells after synthesis /      12,740 / 27,211          12,879 / 27,435
routed
static drop on VDD_RING, top /   1.43% / 0.26%            1.42% / 0.25%
tile
================================ ======================== ========================

The release 1.2 figures are top12-signoff-01, power-signoff-02 and
checks-1.2; the release 1.3 figures are repair-signoff-03 (tile),
repair-signoff-04 (top) and checks-1.3. The top was balanced to the new
tile's clock arrival, which is why its hold at FF is back near release 1.0's
margin.

Release 1.3's final DEF checksums are
c0751e1f82ea886fbc1710112281e1574364c4767ebe165bc5cd7c84c254ce16 (tile) and
abbb5fb3ca56a071a364c4877f76c47452fe0e1fcea05a2518a4dbb3c6b3eac9 (top).
``make handoff`` builds ``build/handoff_1.3``, whose text views are committed
in ``views/release-1.3``. ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone rebuilt both layouts bit for bit and passed both levels under the
release bars (release-1.3-01).

Revision 1.4
------------

Release 1.4 changes the end of the reload that ``rst_n`` asks for. The
change is in the top's RTL only: release 1.3's tile stands as released, and
the top was laid out again from the patched RTL over it.

- **Reload after ``rst_n``.** The ``clk`` side asks for the reload until it
  captures a transfer whose mask has every bit set, and the sequencer powers
  the ring up only after that. A write whose transfer was launched before the
  request reached ``pclk``, or was in flight across the reset, now loads its
  own shadow and is followed by a full transfer, where in release 1.3 it
  ended the reload and left every other shadow at its reset value (the
  specification, APB block and crossings and Resets; the interface note,
  Resets). Software may write any register at any moment around ``rst_n``:
  after the power-up ``SNOOP_EN``, ``PWR_CTRL``, ``DRAIN_LIMIT`` and
  ``SETTLE_COUNT`` hold their APB values in the ring.
- **Layout.** Setup repair from the tree on takes out no buffer, so that
  every port keeps its own, and the ECO on the routed top gives the four
  scan-enable buffers that drove pins slower than 300 ps at SS their LVT
  twins of the same outline.

What changes for the chip team:

- The top's netlists, SPEF, GDS and constraints (``views/release-1.4``). The
  constraints carry the new netlist's reference pins and output budgets that
  follow the new tree's register arrival.
- The reload after ``rst_n`` takes one more handshake, about six ``pclk``
  cycles, when a write's transfer crosses the reset.

What does not change: the tile and all of its views (byte for byte release
1.3's), ports, pins and their order at both levels, the outlines, the
abstracts of both levels (the top's byte for byte release 1.1's in
``build/handoff_1.4``), the UPF, the register map and the uncontended latency
of 28 cycles. The top's frozen check found its ports, pins, pin order and
outline unchanged against release 1.1's top (reload-signoff-04).

================================ ======================== ========================
Figure                           Release 1.3              Release 1.4
================================ ======================== ========================
top power at TT, workload        88.4 mW                  88.3 mW
setup at SS, ``func``, top       +59.4 ps                 +60.9 ps
setup at SS, ``shift``, top      +525.9 ps                +601.1 ps
hold at FF, top                  +10.9 ps                 +12.3 ps
flat setup at SS / hold at FF    +34.3 / +10.7 ps         +38.9 / +10.7 ps
top cells after synthesis /      12,879 / 27,435          12,772 / 28,555
routed
top cell area                    3,129.2 um2              3,187.1 um2
static drop on VDD, top          0.77%                    0.74%
static drop on VDD_RING, top     1.42%                    1.42%
================================ ======================== ========================

The release 1.3 figures are repair-signoff-04 and checks-1.3; the release
1.4 figures are reload-signoff-04 and checks-1.4. The tile's figures are
release 1.3's (reload-signoff-01). The new top has 9,135 hold cells against
release 1.3's 7,336, and 598 fewer buffers.

Release 1.4's final DEF checksum of the top is
d56bb4f7cc2753d1a8e0e15136b520d1de17e7891fe5e3b97b916a42505fc27e; the tile's
is release 1.3's. ``make handoff`` builds ``build/handoff_1.4``, whose text
views are committed in ``views/release-1.4``. ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone rebuilt every layout bit for bit
and passed both levels under the release bars (release-1.4-02).

Open items and known weaknesses
-------------------------------

- The die is 496.1 x 141.8 um against the planned 410 x 120 um, because the
  tile at ``IFT_DEPTH`` = 48 is 117.7 x 58.9 um (top-route-07). Eight tiles
  and the top come to 229,771 cells after synthesis against the planned
  207,000 (stop-signoff-06, top-signoff-06).
- The in-flight table keeps no class field, which is a miss against the
  requirements' list of the table's contents. The agent receives the class
  with each snoop, and the specification gives the reason (Snoop delivery and
  the in-flight table).
- The throughput figures sit exactly at the ring's ceiling of one request per
  cycle per rail (2,000 snoops and 2,000 combined responses per 1,000 cycles,
  top-signoff-06), so one lost snoop in the workload window fails them.
- Mutants survive in parts of the stop that legal traffic does not reach or
  that the ports cannot show. The tile's draw caught 29 of 30 and 18 of 20
  (stop-signoff-06). Its survivors are the order of free handles, which the
  interface note leaves open, record 10 of a rail closing without being
  valid, which needs 11 records at once, and table entry 43 in the
  wrap-around search, which needs entries 0 to 42 busy. The top's draw caught
  26 of 30 and 19 of 20 (top-signoff-06). Four of its five survivors are
  caught by the tile bench, which the top's configuration cannot run, and the
  fifth touches record 11, which no traffic reaches (the testbench notes,
  Survivors of the earlier draws).
- Hold margins at FF are about 10 ps: +11.4 ps inside the tile on a scan
  input (stop-signoff-06), +10.1 ps in the top (top-signoff-06) and +10.1 ps
  in flat timing (checks-final). With release 1.2's tile they are +10.6 ps
  in the tile (power-signoff-02), +1.4 ps in the top on its scan inputs into
  the stops (top12-signoff-01) and +7.9 ps in flat timing (checks-1.2). In
  release 1.3 they are +10.7 ps in the tile, +10.9 ps in the top and +10.7 ps
  in flat timing (repair-signoff-03, repair-signoff-04, checks-1.3).
- The tile's netlist is not fully proven equal to the RTL. 2,008 of its
  16,342 compare points rest on 20,000 random cycles (stop-signoff-06).
- The top's static drop is an estimate, because each stop draws the power
  that the tile's own run measured (top-signoff-06).
- DRC was judged on every one of the tile's 72 windows (drc-windows-01, and
  drc-windows-06 for release 1.3's tile), and on 730 of the top's 750 on
  release 1.0's layout (drc-windows-03), but only on the default draw of 150
  on release 1.3's top (repair-signoff-04). Markers in
  rules that stock blocks break too are not judged.
- The kit has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins without extracting devices (stop-signoff-06, top-signoff-06),
  and in the block it traced the stops only to their pins
  (top-signoff-06).
