Clock-domain crossings
======================

The block has two clock domains, ``clk`` (7.142 ns) and ``apb_clk`` (20 ns),
and they are asynchronous in every mode. Only ``config_cdc`` carries signals
between them. The configuration goes to the core as a held bus with a
four-phase request and acknowledge, and the status comes back the same way,
one transfer after another. Each side also sees the other side's reset
through a reset synchronizer. Every other unit lives in one domain.

Signals that cross
------------------

Names are relative to the ``config_cdc`` instance, as they appear in the
flattened netlist (output nets of the registers).

======================= ======================= ============================================= ============== ============
Signal                  Source register          First stage                                   Direction      Scheme
======================= ======================= ============================================= ============== ============
configuration request   ``config_request``      ``u_config_request_sync.first_stage``         to ``clk``     synchronizer
configuration bus       ``held_config[92:0]``   ``core_config[85:0]``,                        to ``clk``     qualified
                                                ``cfg_phase_seed_loaded``,
                                                ``cfg_freq_seed_loaded``,
                                                ``cfg_timing_seed_loaded``
configuration ack       ``config_ack``          ``u_config_ack_sync.first_stage``             to ``apb_clk`` synchronizer
configuration missing   ``config_missing``      ``u_config_missing_sync.first_stage``         to ``apb_clk`` synchronizer
status request          ``status_request``      ``u_status_request_sync.first_stage``         to ``apb_clk`` synchronizer
status bus              ``held_status[34:0]``   ``status_cfg_valid``, ``status_locked``,      to ``apb_clk`` qualified
                                                ``status_overflow``, ``status_lock_score``,
                                                ``status_p_freq``
status ack              ``status_ack``          ``u_status_ack_sync.first_stage``             to ``clk``     synchronizer
core reset              ``rst_n``               ``u_core_reset_seen.first_stage``             to ``apb_clk`` reset
APB reset               ``apb_rst_n``           ``u_apb_reset_seen.first_stage``              to ``clk``     reset
======================= ======================= ============================================= ============== ============

Every synchronizer is two flops, and its input comes straight from a
register with no logic in between. The configuration bus is loaded through
the clock gate ``u_core_config_gate``, whose enable ``config_take`` follows
from ``u_config_request_sync``. The mask bits of the bus pass through the
load select in front of ``core_config``, which is allowed on a qualified bus
because the gate clocks those flops only while the bus is stable. The status
registers are loaded through ``u_status_gate``, whose enable
``status_capture`` follows from ``u_status_request_sync``. The synchronizer
chains are reset by the link resets described below, so the crossing check
needs ``core_ready`` and ``apb_ready`` listed as their clears.

Every path between the domains is bounded by a maximum delay of one core
period (7.142 ns), the specification's limit for crossings.

Configuration transfer
----------------------

``apb_regs`` gives ``config_cdc`` one write strobe per configuration
register (``config_write[6:0]``, bit n for the register at byte address 4n),
and a write sets that register's mark in ``config_pending``. When the
crossing is idle and any mark is set, ``config_start`` loads ``held_config``
with all seven registers and the mask ``config_mask``, clears the marks and
raises ``config_request`` at the same ``apb_clk`` edge. The core sees the
request after its synchronizer, sets ``config_take`` for one cycle, and at
the next edge loads the registers named in the mask into ``core_config`` and
raises ``config_ack``. The other registers keep their value in the core. The
APB side sees the acknowledge and drops the request, the core drops the
acknowledge, and once the APB side has seen it fall the crossing is idle
again.

``cfg_load`` is high in the first cycle in which the new ``cfg_*`` values
are visible. ``cfg_valid`` rises at the edge of the first load after a core
reset, and ``cfg_first`` is high with that load only. The load latency is
given in the Interface Specification, section Configuration crossing.

The held bus is packed as follows, and the core side unpacks it in the same
order. The mask has one bit per register in address order, so bit 86 is
CTRL, bit 89 is PHASE_SEED and bit 92 is LOCK_THRESHOLD.

=========== ================== ================
Bits        Field              Register
=========== ================== ================
92:86       mask               all seven
85          phase_loop         CTRL
84          timing_loop        CTRL
83:82       llr_shift          CTRL
81:78       kp_phase           PHASE_GAIN
77:74       ki_phase           PHASE_GAIN
73:70       kp_timing          TIMING_GAIN
69:66       ki_timing          TIMING_GAIN
65:50       phase_seed         PHASE_SEED
49:26       freq_seed          FREQ_SEED
25:10       timing_seed        TIMING_SEED
9:0         lock_threshold     LOCK_THRESHOLD
=========== ================== ================

On the core side ``load_bits`` spreads each mask bit over the fields of its
register, and every bit of ``core_config`` takes the held value where its
load bit is set and keeps its own value where it is not. With the values,
the core loads ``cfg_phase_seed_loaded``, ``cfg_freq_seed_loaded`` and
``cfg_timing_seed_loaded`` from mask bits 89 to 91. ``sync_loop`` loads a
seed into its NCO at ``cfg_load`` only when that flag is set, so a transfer
for another register never moves an NCO.

A write while a transfer is busy completes on APB at once and leaves its
mark set, so the next transfer carries it. A write in the same cycle as
``config_start`` also keeps its mark, because the bus took the register
values from before that write. The core therefore always ends up with the
newest value of every written register, and it may see some intermediate
ones on the way. For example, writes to PHASE_GAIN and then CTRL during a
transfer are sent together by the next one, with mask bits 86 and 87 set.

Why the held bus is stable
~~~~~~~~~~~~~~~~~~~~~~~~~~

``held_config`` is clocked only by ``config_start``, and ``config_start``
needs ``config_idle``, which is set only when the request and the
synchronized acknowledge are both low. The bus is therefore frozen from the
edge that raises the request until the APB side has seen the acknowledge
fall, and by then the core has long finished its load. On the core side the
bus is sampled no earlier than three ``clk`` edges after the request reaches
the first synchronizer stage (two stages and ``config_take``). The bus and the
request leave the APB side at the same edge, and the maximum delay of one
core period on both keeps the bus settled at the core before it is used.

Both ends of the bus are clocked through a clock gate, so the masked
registers all load at one edge or none of them do. This is what keeps a
reset from loading a mixture of old and new fields (see the reset cases
below). We pick the registers with the mask in front of one gate rather than
with a gate per register, because separate gates could resolve a metastable
``config_take`` differently and load only some of them.

Status transfer
---------------

The core repeats status transfers without a trigger. ``status_idle`` loads
``held_status`` from ``cfg_valid``, ``locked``, ``overflow``, ``lock_score``
and ``p_freq`` and raises ``status_request`` at the same ``clk`` edge. The APB
side captures the bus into the status registers in the cycle in which the
synchronized request is high and ``status_ack`` is low, and it raises the
acknowledge. The rest of the handshake is as for the configuration. The
held status only moves after the core has seen the acknowledge fall, so it
is stable whenever the APB side captures it. In the unit simulation the
status registers were refreshed every 140 to 170 ns in steady operation.

=========== ==========
Bits        Field
=========== ==========
34          cfg_valid
33          locked
32          overflow
31:24       lock_score
23:0        p_freq
=========== ==========

``overflow`` is already sticky in ``sample_buffer`` until a core reset, so
the crossing samples it like the other fields.

Resets
------

Each side sees the other side's reset through a ``reset_sync`` clocked by
its own clock. ``u_core_reset_seen`` gives ``core_ready`` on ``apb_clk`` and
``u_apb_reset_seen`` gives ``apb_ready`` on ``clk``. Both assert at once when
the other reset asserts, so even a core reset shorter than one ``apb_clk``
period is seen, and both release two edges of their own clock after the
other reset ends. Each side then has a link reset that is its own reset or
the other side's.

================================ ======================================== ================================================
Reset                            Condition                                Registers
================================ ======================================== ================================================
``apb_rst_n``                    APB reset                                APB registers, ``config_pending``, ``prdata``,
                                                                          ``pslverr``, ``pready``
``core_ready`` (sets)            core reset, seen on ``apb_clk``          ``config_all``
``apb_link_rst_n``               APB reset or ``core_ready`` low          ``config_idle``, ``config_request``, APB-side
                                                                          synchronizers, ``status_ack``, status registers
``rst_n``                        core reset                               ``core_config``, ``cfg_phase_seed_loaded``,
                                                                          ``cfg_freq_seed_loaded``,
                                                                          ``cfg_timing_seed_loaded``, ``cfg_valid``,
                                                                          ``cfg_load``, ``cfg_first``, ``config_take``,
                                                                          ``config_missing``
``core_link_rst_n``              core reset or ``apb_ready`` low          ``config_ack``, ``status_idle``,
                                                                          ``status_request``, core-side synchronizers
none                                                                      ``held_config``, ``held_status``
================================ ======================================== ================================================

A reset on either side therefore clears both handshakes and all five
handshake synchronizers together. No stale request or acknowledge is left in a
chain to be mistaken for a new one, and nothing depends on how long a reset
lasts. The held buses are never reset. They load only at the start of a
transfer, so an APB reset cannot put its default values on a bus that the
core is about to take.

Every register after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset ``core_config`` is zero, so the first transfer must carry
all seven registers. The core signals ``config_missing`` from the cycle after
``rst_n`` ends until its first load, and the APB side starts a transfer on
``config_missing_seen`` as it does on a mark. ``config_missing`` is reset
low, because its value only matters once the APB side has left its link
reset, and a low reset value keeps an inverter out of the crossing. The mask
is widened to all seven registers by ``config_all`` or
``config_missing_seen``.

``config_all`` is needed because ``config_missing_seen`` comes too late when
a register was written during the core reset. The APB link reset ends when
``core_ready`` rises, two ``apb_clk`` edges after the core reset ends.
``config_idle`` rises at the next edge and ``config_missing_seen`` one edge
after that. Its mark is already set, so the transfer starts at the edge where
``config_missing_seen`` rises, and the mask is taken from before it. Without
``config_all`` that first transfer would carry only the written register, and
the core would run on zeros in the other six. ``config_all`` is set
asynchronously while ``core_ready`` is low and cleared by the next
``config_start``. An APB reset leaves it alone, so a write after an APB
reset is still sent by itself. ``config_missing_seen`` covers the one case
that ``config_all`` does not, a first transfer that an APB reset abandoned
after ``config_start`` had already cleared ``config_all``.

Core reset alone
~~~~~~~~~~~~~~~~

1. ``rst_n`` asserts. ``cfg_valid`` falls, ``core_config`` and the three
   seed flags return to zero and the input stage drops samples from then on.
   ``core_ready`` falls on the APB side at once, which clears the request, the
   APB-side chains and the status registers and sets ``config_all``. STATUS,
   FREQ and LOCK_SCORE read 0 from then on.
2. The APB registers keep their values and stay readable and writable. A
   write now sets its mark as usual.
3. ``rst_n`` ends. One cycle later ``config_missing`` rises. Two ``apb_clk``
   edges after the end of the core reset, ``core_ready`` rises and the APB
   link reset ends.
4. ``config_idle`` rises at the next edge. If a mark is set, the transfer
   starts one edge later, and otherwise ``config_missing_seen`` starts it
   another edge after that. In both cases ``config_all`` puts all seven
   registers in the mask, with their current APB values. The core loads them
   with ``cfg_first`` high, ``cfg_valid`` rises at that edge and all three
   seeds are loaded into the NCOs.
5. The next status transfer puts real values back into the status
   registers.

Whether the reset came after an odd or an even number of writes makes no
difference, because nothing is encoded in the level of a toggle.

APB reset alone
~~~~~~~~~~~~~~~

1. ``apb_rst_n`` asserts. The APB registers return to their reset values and
   the marks are cleared. ``config_all`` stays low. ``apb_ready`` falls on the
   core side at once and clears ``config_ack``, the status request and the
   core-side chains.
2. ``core_config``, the seed flags and ``cfg_valid`` are not touched, and the
   core goes on running on the configuration it holds.
3. A transfer in flight is abandoned. The one exception is a transfer that
   the core had already taken (``config_take`` high) when the reset arrived.
   It completes at the next edge with the registers in its mask, from a bus
   that was loaded before the reset and cannot move (``config_start`` can only
   fall when a link reset asserts, because ``config_idle`` is cleared by it).
4. ``apb_rst_n`` ends. Nothing is sent, because no mark is set and
   ``config_missing`` is low. The status registers read their reset values
   until the first status transfer after the reset.
5. The next write sends only the register written. The other registers keep
   their old values in the core while APB reads their reset values, because
   a read returns the APB register and not the core's copy. Software that
   wants the two to agree must rewrite every register it changed before the
   reset.

If the APB reset abandons the first transfer after a core reset, the core
has not loaded anything and ``config_missing`` is still high. The transfer
that follows the APB reset then carries all seven registers, with the APB
reset values in those not written since.

Write during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The write completes normally on APB and sets its mark. The APB side starts
nothing while ``core_ready`` is low. The first transfer after the core reset
carries the new value together with the other six registers, because
``config_all`` is still set when it starts.

Access in the first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An APB access whose setup phase is sampled at the first ``apb_clk`` edge after
the ``apb_rst_n`` pin is released waits with ``pready`` low for two cycles,
until ``u_apb_reset`` in ``leie_demod`` releases the APB side, and then
completes normally. A write there is sent to the core by itself. After
``rst_n`` ends, the input stage drops the sample of the first ``clk`` cycle
because ``cfg_valid`` is still low, and an APB access in that cycle completes
normally.

Both resets
~~~~~~~~~~~

At power-up both resets are asserted, so ``config_all`` is set and
``held_config`` holds no known value yet. Whichever reset ends last releases
the link resets, and the first transfer is sent because ``config_missing`` is
high. It carries all seven registers, and if none has been written the core
receives the reset values.

Reset-domain crossings
----------------------

``config_take`` is reset by ``rst_n`` only, but it samples the request
synchronizer and ``config_ack``, which an APB reset clears asynchronously.
An APB reset that lands just before a ``clk`` edge can leave ``config_take``
metastable. It then has half a cycle to settle before the latch of
``u_core_config_gate`` closes. Either way every masked register of
``core_config`` and the seed flags load together from a bus that cannot move,
so the result is the old configuration or the complete new transfer.

Two flops on the APB side sample ``config_start``, which a reset of the other
kind can drop asynchronously. A core reset can catch ``config_pending``
(cleared by ``apb_rst_n`` only) at the edge of a start, and an APB reset can
catch ``config_all`` (set by ``core_ready`` only) at the edge of the first
start after a core reset. Either flop may then settle to 0 or 1. Both cases
are harmless, because the next transfer carries every register anyway. After
the core reset ``config_all`` is set, and in the APB reset case the core has
loaded nothing, so ``config_missing`` is still high.

Test mode
---------

With ``test_mode`` at 1 every ``reset_sync`` passes its reset pin straight
through, so each link reset is the AND of the two reset pins and scan
controls it directly. ``config_all`` is then set straight from ``rst_n``.
The clock gates take ``scan_en`` on their test enable.

Verification
------------

The reset cases above, every register access, unmapped and unaligned
accesses, writes while busy and accesses in the first cycle after each
reset were run in a unit simulation of ``apb_regs`` and ``config_cdc`` with
free-running clocks at 7.142 and 20 ns and a behavioural clock gate. The
metastable corner of ``config_take`` was not hit by that simulation, and
test mode was checked only on ``reset_sync`` alone.

That simulation was run before transfers carried a mask. Since then only a
short simulation of ``config_cdc`` alone has been run, from a testbench that
is not kept in the repository, with a write to PHASE_GAIN during a core
reset and a single write to PHASE_GAIN afterwards.
The first transfer carried all seven mask bits and loaded the new gain with
``cfg_first``, and the second carried mask bit 87 alone and left the seed
flags low. The other cases above have not been rerun on the masked
transfer.
