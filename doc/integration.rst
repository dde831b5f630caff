Integration notes
=================

The snoop ring is handed over as one hard block, ``snoop_ring``, about 410 by
120 um in ASAP7. It contains eight hardened ``ring_stop`` tiles on the
switched supply VDD_RING and its own logic on VDD. Each agent connects to
the ports of its stop at the block boundary, and the ring needs nothing else
from the agents. Ports, registers and timing of each transfer are given in
the interface note. This note lists what the chip must provide and what it
receives.

What the block needs
--------------------

Clocks
~~~~~~

======== ================ ================ ====================================
Clock    Functional       Scan shift       Notes
======== ================ ================ ====================================
``clk``  1.0 GHz          100 MHz          core clock, one pin, the block
                                           balances its own tree
``pclk`` 100 MHz          100 MHz          asynchronous to ``clk`` in
                                           functional mode, in phase with it
                                           in shift
======== ================ ================ ====================================

The block is timed with 30 ps of setup and 10 ps of hold uncertainty. Its
insertion delay is in the Liberty view that it delivers.

Resets
~~~~~~

``rst_n`` resets the ``clk`` side and ``presetn`` the APB side. Each is
asserted asynchronously and released inside the block through a synchronizer,
and each may be asserted alone. ``rst_n`` must be asserted while ``clk``
runs, since the registers behind the synchronizer take the reset
synchronously. After ``rst_n`` the ring comes up
by itself through the regulator handshake, and ``agt_ready`` rises when it is
ready.

Regulator
~~~~~~~~~

VDD_RING is switched by the package regulator through a four-phase handshake
on ``pwr_ring_req`` and ``pwr_ring_good``.

- The regulator raises ``pwr_ring_good`` only once VDD_RING is in range after
  ``pwr_ring_req`` has risen.
- It lowers ``pwr_ring_good`` after ``pwr_ring_req`` falls, at the latest
  when VDD_RING leaves its range, and keeps it low until the supply is back in
  range after the next request.
- ``pwr_ring_good`` may change at any time, since the block synchronizes it.
- ``pwr_ring_req`` is low during ``rst_n`` and stays low until the block has
  seen ``pwr_ring_good`` low. The regulator may drop VDD_RING in that time.
- VDD_RING must never be on while VDD is off, because the stops' inputs come
  from the top.

Agents
~~~~~~

Each agent must keep to these rules, all stated in detail in the interface
note:

- Send a request on the rail that bit 0 of its line address selects, only
  with a request credit and only while ``agt_ready`` was high in the cycle
  before.
- Keep tags unique among its requests on a rail until their claim intervals
  close, that is until the combined response for a retried request, and until
  its ``ocm_back`` pulse as well for a granted one.
- Answer each snoop with its handle within 4 cycles of the snoop at the
  output, and return snoop and combined-response credits as buffers free.
- Take one outcome and one ``ocm_back`` pulse per rail in every cycle. There
  is no credit on either. The *n*-th pulse belongs to the *n*-th combined
  response on the rail.
- Change the state of a snooped line only on a granted outcome for the
  request that snooped it.
- Set the claim in every answer about a line while its own request to that
  line is queued, in flight, or granted with its ``ocm_back`` pulse not yet
  seen, and take a line granted for ownership only at that pulse.
- After a retry, wait 16 x *attempt* + 4 x *stop* cycles before reissuing.
- When ``agt_ready`` falls and rises again, reissue every request that has no
  combined response, drop pending snoops and answers, and start all credit
  counts again at 4.

Port timing
~~~~~~~~~~~

================ ================ ============================================
Ports            Budget           Measured from
================ ================ ============================================
``agt*``         450 ps in, out   mean clock arrival at the port registers
``apb_*``        4 ns in, out     mean clock arrival at the port registers
================ ================ ============================================

The block is timed with each input driven by a BUFx4 and each output loaded
with 5 fF. Agent outputs leave a stop register and pass only a clamp and a
buffer, and agent inputs are registered in the top next to their stop.
``pwr_ring_good`` and the resets are asynchronous.

What the block delivers
-----------------------

The Makefile builds all views from a clean checkout. None of them is
committed.

============================ ====================== ===============================
View                         Level                  Notes
============================ ====================== ===============================
GDS                          ``snoop_ring``         merged with the eight stops
LEF                          ``snoop_ring``,        abstract for chip placement
                             ``ring_stop``
Liberty                      ``snoop_ring``,        timing model per corner, the
                             ``ring_stop``          stop's as used by the top
netlist                      both                   synthesized and final, with
                                                    scan
SPEF                         both                   per corner, from the final
                                                    layout
SDC                          both                   per mode (``func``, ``shift``)
UPF                          ``snoop_ring``         two domains, below
============================ ====================== ===============================

Power domains
-------------

============ ========= ============== ========================================
Domain       Supply    Contents       Notes
============ ========= ============== ========================================
``PD_TOP``   VDD       the top        always on while the block is in use
``PD_RING``  VDD_RING  ``u_stop*``    switched off-die by the regulator
============ ========= ============== ========================================

Both supplies have the same voltage and share VSS. There is no switch cell
and no level shifter. Isolation clamps built from ordinary cells sit in the
top on each stop output that enters it, and the configuration stays in the
top while VDD_RING is off. The block takes its supplies from an interleaved
bump array at 50 um pitch (VDD_RING, VDD and VSS repeating along a row,
shifted by one per row) on M8 and M9. Its static drop is budgeted at 2.4%
of the supply at the sustained workload, 2.0% in the top's mesh and 0.4% in a
stop, which is 3% at 1.25 times that workload.

Scan
----

``scan_en`` selects shift. ``test_mode`` holds the clamps released, the stop
clocks running and ``pwr_ring_req`` high, so VDD_RING must be on during scan
test. Shift runs at 100 MHz on both clocks.

============ ============================ =================
Chains       Owner                        Flops per chain
============ ============================ =================
4N to 4N+3   stop N (N = 0 to 7)          about 925
32           top, ``clk`` flops           about 2,400
33           top, ``pclk`` flops          about 400
============ ============================ =================

No chain crosses between supplies. Stop chains reach the top's scan ports
through clamps. The reset synchronizers are not in any chain.

Known limitations
-----------------

- Two crossing requests to one line resolve by stop number. Three or more can
  all be retried, and progress then rests on the agents' reissue wait.
- A drain timeout, or ``rst_n`` during traffic, can cut outcomes in flight. A
  snooper may then miss the granted outcome of a request whose combined
  response was delivered, and keep a stale copy. A drain timeout is reported
  as a machine check. ``rst_n`` should be asserted with the agents' own reset
  or after a completed power-down.
- After any machine check the ring's state is not guaranteed, and software
  recovers it with a power cycle through ``PWR_CTRL``.
- Combined responses leave in the order in which they complete, not in the
  order of the requests.
- One agent may have at most ``N_OUT`` = 6 requests outstanding per rail.
  Alone on the ring it reaches about 6 requests per round trip of 28 cycles
  on each rail.
- A request that snoops a new owner after its grant and the old owner before
  the granted outcome has reached it is retried by the new owner's win claim,
  which also drops that answer's owner bit, so the response names the old
  owner and carries no error. This depends on the agents' claim rule above.
- The in-flight table keeps no class field, although the requirements list
  it among the table's contents, because no function of the stop reads it.
- Configuration writes take effect within 12 ``pclk`` cycles, and status
  reads may lag by as much.
- Chain 32 is about 2.6 times as long as a stop chain and sets the shift time.

Open items
----------

- The minimum ``rst_n`` pulse in ``clk`` cycles, which follows from the depth
  of the reset pipeline.
- Chain lengths and polarity from the stitched netlist. The stop's four
  chains hold 1,309, 1,309, 1,309 and 1,306 scan flops, and every stage
  inverts, because the scan flop has only an inverted output.
- Figures from the first synthesis and layout, in place of the estimates
  above.
