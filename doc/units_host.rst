AXI bridge
----------

``txbm_axi_bridge`` turns core-side read requests into AXI4 bursts and returns
the read beats to the core in request order. It is the only unit with flops
on both clocks. The core side sits with the host region and the fabric side
next to the ``axi_`` pins.

State kept:

* an AR crossing FIFO of 8 entries (39 bits: address bits 39:4 and beats
  minus one), written by the core and read by the fabric side;
* an R crossing FIFO of 16 entries (129 bits: RDATA and an error flag that is
  RRESP bit 1, so SLVERR and DECERR both set it);
* the AR register that drives the pins, a skid register behind it, the R
  input register and a 12-bit count of beats owed (``outstanding``), all on
  ``clk_fabric``;
* the beat register that drives ``beat_*``, on ``clk_core``;
* four link flags, ``core_clear``, ``core_joined``, ``fabric_up`` and
  ``fabric_clear``, plus two core flags that drive ``fabric_down``.

Every FIFO row, the skid register, the AR register and the beat register is
clocked through its own ``txbm_clock_gate``, whose enable is the write of that
row or register and whose test enable is ``scan_en``. Their flops therefore
have no enable multiplexer.

Pipeline. A request is taken when ``req_valid`` and ``req_ready`` are both 1.
``req_ready`` is 0 while the AR FIFO holds 8 entries or the link is down. The
fabric side pops the FIFO into the skid register whenever the skid register is
empty or moves on in the same cycle. The skid register moves into the AR
register when ARVALID is low or is being taken. Back-to-back bursts therefore
issue at one per cycle, and a request reaches the bus two fabric cycles after
its pop. ``axi_araddr`` and ``axi_arlen`` come straight from the AR register
(the address with four zero bits appended, and beats minus one).

``axi_arready`` arrives 500 ps into the 1,000 ps fabric cycle. It drives the
enables of the two clock gates, the AR FIFO read pointer and three flags, and
no register enable. The count of beats owed takes each handshake one cycle
late for the same reason.

Every beat is registered at the pins and pushed into the R FIFO one cycle
later. ``axi_rready`` is also registered and falls once the fabric side counts
14 or more entries, because three beats can still land after that decision
(the one in the input register, one taken in the current cycle and one in the
next). The fabric side sees the read pointer two cycles late, so its count is
never below the true fill. On the core side the FIFO head is loaded into the
beat register when that register is empty or its beat is taken, so
``beat_data`` leaves from flops and the FIFO read multiplexer ends inside the
bridge. This costs one core cycle of latency and no throughput. With
``beat_ready`` held at 1 and the subordinate returning a beat every fabric
cycle, a testbench run at 1.25 ns and 1.0 ns delivered 8,000 beats in 8,000
core cycles.

``outstanding`` rises by ``axi_arlen`` + 1 in the cycle after each AR
handshake and falls by one per beat received. The first beat of a burst can
reach the R input register no earlier than that, because RVALID follows the
handshake. A beat that arrives while nothing is owed is dropped. No request is
popped while ``outstanding`` is 4,064 or more. Four bursts of up to 8 beats can
be uncounted at a pop (the one accepted in the cycle before, those in the AR
and skid registers, and the popped one), so the count cannot wrap.

Crossing structure. The FIFOs keep their words in flops of the writing clock.
A word is read through a multiplexer on the reader's pointer, and only after
the writer's Gray pointer has passed two synchronizer stages, so it is stable
when it is used. Every other signal from the far domain enters through the
first flop of a ``txbm_sync``. With the bridge placed as ``u_bridge`` the
first stages are named as follows in the flat netlist (``i`` runs over 0 to
3 for the AR FIFO and 0 to 4 for the R FIFO).

.. list-table::
   :header-rows: 1

   * - first-stage flop
     - clock
     - carries
   * - ``u_bridge.u_ar_fifo.g_pointer[i].u_write_sync.first``
     - ``clk_fabric``
     - AR write pointer (Gray)
   * - ``u_bridge.u_ar_fifo.g_pointer[i].u_read_sync.first``
     - ``clk_core``
     - AR read pointer (Gray)
   * - ``u_bridge.u_r_fifo.g_pointer[i].u_write_sync.first``
     - ``clk_core``
     - R write pointer (Gray)
   * - ``u_bridge.u_r_fifo.g_pointer[i].u_read_sync.first``
     - ``clk_fabric``
     - R read pointer (Gray)
   * - ``u_bridge.u_core_reset_sync.first``
     - ``clk_fabric``
     - ``core_rst_n``
   * - ``u_bridge.u_core_clear_sync.first``
     - ``clk_fabric``
     - ``core_clear``
   * - ``u_bridge.u_fabric_up_sync.first``
     - ``clk_core``
     - ``fabric_up``

That is 21 synchronizers. The paths into them, and the FIFO words read by
the other clock, are the crossing paths that the constraints bound. The words
are ``u_bridge.u_ar_fifo.g_row[r].word`` (``clk_core``, ``r`` from 0 to 7),
read into ``u_bridge.next_entry`` on ``clk_fabric``, and
``u_bridge.u_r_fifo.g_row[r].word`` (``clk_fabric``, ``r`` from 0 to 15),
read into ``u_bridge.beat_word`` on ``clk_core``. The storage flops and the
two registers that read them are clocked through clock gates.

Link handshake. Neither side may clear its FIFO pointers while the other side
can still move or read them, because a cleared pointer is a multi-bit jump
that a synchronizer can capture half done. We therefore never reset the
pointers with a domain reset. Each side holds its half of both FIFOs empty
through its own flag (``core_clear`` or ``fabric_clear``), and the two flags
are sequenced by a handshake:

* The fabric side has three states: down, clear and up. It is forced down
  while ``fabric_rst_n`` is low or the core is seen in reset. From down it
  moves to clear once it sees ``core_clear``. From clear it moves to up once
  ``core_clear`` is still seen, the core is out of reset, ``outstanding`` is
  0, the AR and skid registers are empty and no handshake is still to be
  counted. It passes beats and pops requests only while up and ``core_clear``
  is seen low.
* ``core_clear`` follows the inverse of the synchronized ``fabric_up``, and a
  core reset sets it to 0. ``core_joined`` is set by ``core_clear`` and
  cleared only by a core reset, so after its reset the core waits for one
  full down phase of the fabric side before it uses the crossing.
* The core side uses the link (``req_ready`` and ``beat_valid`` can be 1)
  only while it is out of reset, joined, not clear, and sees ``fabric_up``.
  ``beat_valid`` leaves the synchronized core reset out of its logic. That
  reset net reaches every core flop and arrives late, and through
  ``beat_valid`` it started the worst core path at placement. The beat
  register is emptied at the first edge of a core reset, and ``core_joined``
  falls with it, so ``beat_valid`` falls one edge after ``req_ready``. No
  beat is popped in between, and the engine behind ``beat_valid`` is reset
  at that edge.

Each flag changes only after the flag it waits for has been seen, so a stale
value in a synchronizer delays the handshake but never lets a side clear or
run early. The synchronizer of ``fabric_up`` resets to 1 so that a core reset
alone never looks like a fabric reset.

Reset behaviour:

* Core reset alone. ``req_ready`` falls as the reset is asserted, and
  ``beat_valid`` at the next edge, when the beat register is emptied. The fabric side sees the reset
  two or three fabric cycles later and goes down. An AR already on the bus
  stays there until ARREADY, and a request in the skid register is dropped.
  ``axi_rready`` stays 1 and every beat is dropped until ``outstanding`` is
  0, and nothing new issues. Once the core is out of reset it sees the fabric
  side down and clears its half. The fabric side then clears its own half and
  comes up, and one cycle after the core sees it up the crossing carries
  requests again. ``fabric_down`` stays 0 throughout, because the core has
  nothing outstanding after its own reset.
* Fabric reset alone. ``axi_arvalid`` and ``axi_rready`` are 0 while
  ``fabric_rst_n`` is low, and the AR and skid flags and ``outstanding`` are
  reset.
  The fabric pointers hold their values until the core side has seen the
  fabric side down. In that same core cycle ``req_ready`` and ``beat_valid``
  fall and ``fabric_down`` rises. Beats delivered before that cycle are
  good. Every request taken before it and not fully delivered is lost, and
  no beat of it reaches the core, because both FIFO halves are emptied before
  the link comes up again. ``fabric_down`` falls in the cycle in which
  ``req_ready`` can next be 1.
* Both resets, and power-up in either order, go through the same sequence.

Note that a subordinate that keeps returning beats of reads issued before a
fabric reset is covered only until new reads are issued. The fabric
interconnect is expected to be reset with the block.

Host interface
--------------

``txbm_host_if`` decodes the doorbell stream, keeps the registers and the
abort flags, and merges three sources into the completion stream. It runs on
``clk_core`` only.

State kept:

* one held doorbell packet (bits 55:0) with a pending flag for a command, a
  register write or a register read;
* the registers of the interface (``ABORTS``, ``PAGES`` peak,
  ``FREE_EMPTY``, ``RULE_ERRORS``, ``READ_ERRORS``, ``FRAMES``,
  ``DEEP_LIMIT``, a copy of ``DEEP_PAGES`` and eight ``CLASS`` registers of
  10 bits each);
* a two-stage ``STOP`` pulse with its channel;
* one sticky abort flag per channel, a 16-flag snapshot of the group being
  scanned and the next group to load;
* one ``REG_DATA`` record, one ``ABORT`` record and the output record with
  its valid flag.

Doorbell. A packet is taken when ``qm_db_valid`` and ``qm_db_ready`` are both
1 and is held until it takes effect. ``qm_db_ready`` is 1 only while no packet
is held and ``core_rst_n`` is 1, so it comes from flops and at most one packet
is taken every two cycles. ``KICK``, ``SETUP`` and ``STOP`` for a channel
below ``CHANNELS`` appear on ``cmd_*`` (``cmd_setup`` and ``cmd_stop`` tell
them apart) and are held until ``cmd_ready``. Other
channels and unknown types are dropped when taken. ``WRITE_REG`` takes effect
in the next cycle. ``READ_REG`` waits until the ``REG_DATA`` record is free,
then captures the register value, so answers keep the order of the reads.

Stop pulse. A ``STOP`` also drives ``stop_valid`` and ``stop_channel`` to the
slot reader and the refill, from two registers, so that the pulse is seen in
the second cycle after the edge that takes the packet. The reader clears the
channel's rows at the end of that cycle, and a request sampled at the
packet's edge is the first to find them gone. The pulse does not wait for
the engine, whose command may queue behind others.

Registers. Counter events, abort sets and ``pages_in_use`` are registered
once before use, so a counter reflects an event two cycles after it. The
``PAGES`` peak reads as the larger of the stored peak and the current value,
and a write to ``PAGES`` clears the stored peak. A ``CLASS`` register keeps
bits 5:0, 9:8 and 13:12 and reads other bits as 0. ``class_depth`` is the
stored depth with 0 read as 1 and values over 32 read as 32. ``DEEP_LIMIT``
keeps 8 bits and resets to 76. The engine sees it as 7 bits, with values
over 127 read as 127. ``DEEP_PAGES`` is the engine's count, registered once.

Abort scan. Each flag is set by ``abort_set_a`` or ``abort_set_b`` for its
channel. The scan copies one group of 16 flags into the snapshot when the
snapshot is empty, then takes its set bits lowest first, one per cycle while
the ``ABORT`` record is free. Taking a bit clears that channel's flag. A set
in the same cycle as the clear wins, so the channel is reported again in the
next pass. A pass over 512 channels with no flag set takes 32 cycles.

Completion merge. The output record is loaded only when it is empty, from the
engine, ``REG_DATA`` or ``ABORT``, in round-robin order. ``eng_cpl_ready``
does not depend on ``eng_cpl_valid``. ``FRAMES`` counts ``FRAME_DONE``
records when they are loaded. ``qm_cpl_data`` is the output record gated by
``qm_cpl_valid``, so it is 0 whenever no record is offered. A record takes
two cycles at least, which is far above the completion rate of the block.

Reset behaviour. A core reset clears every flag, counter and pending record,
sets the ``CLASS`` registers to 0x0000_1001 and ``DEEP_LIMIT`` to 76. ``qm_db_ready``,
``qm_cpl_valid`` and ``qm_cpl_data`` are also gated by ``core_rst_n``, which
falls as soon as the reset pin is asserted, so a record still offered is
withdrawn before the next edge. ``qm_db_ready`` is 1 at the first edge after
``core_rst_n`` rises, which is the third rising edge after the reset pin
rises.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``txbm_sram_256x256``, ``txbm_sram_256x128``, ``txbm_sram_256x64``
     - the fakeram macro as ``u_macro``, with no logic around it
   * - ``txbm_clock_gate``
     - ``ICGx1_ASAP7_75t_L`` as ``u_cell``, with ``test_enable`` on its SE pin
   * - ``txbm_sync``
     - flops ``first`` and ``second`` with a synchronous reset to
       ``RESET_VALUE``, where ``first`` drives only ``second``
   * - ``txbm_reset_sync``
     - flops ``first`` and ``second`` cleared by ``rst_n_in`` and released on
       ``clk``, bypassed by ``test_mode``; the only asynchronous flops
   * - ``txbm_async_fifo``
     - Gray pointers, one ``txbm_sync`` per pointer bit and direction, flop
       storage with a clock gate per row on the write clock (test enable
       ``scan_en``), a synchronous reset per side

``txbm_async_fifo`` reports ``write_count`` on the write side, which is the
write pointer minus the synchronized read pointer and never below the true
fill. The write side must not write when it shows the full depth, and the
read side reads only while ``read_valid`` is 1.

Synthesis and tests
-------------------

Cell counts come from Yosys (``read_slang``, ``synth -flatten``, flops and
clock gates from the ASAP7 LVT SS Liberty, ABC on the RVT SS Liberty, with the
flow's ``*xp*`` and ``*x1p*`` cells excluded). They are a first estimate,
before the flow's own synthesis.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - of which flops
   * - ``txbm_axi_bridge`` (R FIFO alone: 4,397)
     - 5,633
     - 2,813, and 27 clock gates
   * - ``txbm_host_if`` (``CHANNELS`` = 512)
     - 4,708
     - 995
   * - ``txbm_reset_sync``
     - 6
     - 2
   * - ``txbm_sync``
     - 4
     - 2

The R FIFO storage (2,064 flops) dominates the bridge. With an enable
multiplexer on every storage flop the bridge took 10,262 cells. The clock
gate per row removed them.

Timing was estimated on the bridge alone at SS, with flops and clock gates
LVT, logic RVT and a 5% derate. The Yosys netlist was placed in a 65 um
square, buffered and resized by OpenROAD, with ideal clocks. The ``axi_``
ports had 500 ps of input and output delay on ``clk_fabric``, and the core
ports none. Wires across the real floorplan are not included.

.. list-table::
   :header-rows: 1

   * - path
     - with the AR register fed by ARREADY
     - with the skid and beat registers
   * - from ``axi_arready`` (1,000 ps)
     - 963 ps, slack 0.5 ps (``outstanding``)
     - 840 ps, slack 123 ps (AR FIFO read pointer)
   * - to the ``axi_`` outputs
     - 152 ps, slack 318 ps
     - 165 ps, slack 305 ps
   * - ``beat_data`` after the ``clk_core`` edge
     - 854 ps, from the read pointer through the FIFO read multiplexer
     - 90 ps, from the beat register
   * - worst ``clk_core`` path in the bridge (1,250 ps)
     - the ``beat_data`` path above
     - 779 ps, slack 418 ps (read multiplexer into the beat register)
   * - worst crossing path (1,000 ps maximum delay)
     - 365 ps to ``beat_data``, then on through the core
     - 296 ps

Directed testbenches with their own reference checks were run on Verilator:

.. list-table::
   :header-rows: 1

   * - unit
     - runs
     - coverage
   * - ``txbm_async_fifo``
     - 50 clock pairs from 0.72 to 2.69 ns, at depth 16 and depth 8
     - 337,021 words checked, both FIFOs filled, count never below the fill
   * - ``txbm_axi_bridge``
     - 1,000 seeds, clock ratios 0.57 to 2.35, and the same seeds again
       with ARREADY at 2% to 7%
     - 9.5 million beats checked, 35,356 core resets, 25,050 fabric resets,
       15,505 link losses, requests offered while each reset ends, and no
       request shown on AR that was popped while the link was down
   * - ``txbm_host_if``
     - 50 seeds at 512 and 50 at 384 channels
     - 113,000 commands, 22,000 register reads, 49,500 aborts with 1,805
       sets in the cycle of their clear, completion back-pressure down to 3%
   * - SRAM wrappers
     - one run
     - every word written twice, 2,000 reads

A four-state run (Icarus) of the bridge, the host interface and the clock
gate, with both resets, shows no unknown control output in reset or after
it. The bridge, FIFO and four-state runs used the clock gate model that the
sign-off command generates from the Liberty.
