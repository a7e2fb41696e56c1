Scan and Reset Checks
=====================

The block has full scan. Every flop is replaced by ``sg13g2_sdfrbpq_1`` at
floorplan, and the placement stage stitches eight chains after global
placement, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 share the
``clk`` flops in seven vertical bands, and chain 7 takes every ``apb_clk``
flop. The RTL drives ``scan_out`` low, and the stitcher replaces that
placeholder with the last flop of each chain. The SRAMs are not on the
chains.

Shift mode is ``test_mode`` = 1 and ``scan_en`` = 1, with both clocks at
40 ns. In ``test_mode`` every reset synchronizer passes its reset pin
straight through, so the reset pins control every flop directly. Every
clock gate has its test enable on ``scan_en``, so gated flops shift too.

The chains in the placed database that we checked:

===== =========== ===== ===============================================================
Chain Clock       Flops Last flop
===== =========== ===== ===============================================================
0     ``clk``     453   ``u_config_cdc.held_status[17]_reg``
1     ``clk``     453   ``u_core_reset.second_stage_reg``
2     ``clk``     453   ``u_trellis_engine.u_metric_ring.delayed[130]_reg``
3     ``clk``     453   ``u_trellis_engine.u_metric_ring.backward_read_count[0]_reg``
4     ``clk``     453   ``u_trellis_engine.u_metric_ring.delayed[156]_reg``
5     ``clk``     453   ``u_trellis_engine.u_metric_ring.delayed[166]_reg``
6     ``clk``     453   ``u_trellis_engine.u_metric_ring.backward_write_address[7]_reg``
7     ``apb_clk`` 245   ``u_apb_regs.pslverr_reg``
===== =========== ===== ===============================================================

That is 3,416 flops with ``MF_TAPS`` = 4. The lengths follow from the
netlist, so they change with every new placement.

Scan shift simulation
---------------------

Sign-off checks scan timing but never shifts a pattern, so we simulate the
shift ourselves. ``scripts/scan_shift.py`` writes the netlist from the placed
database (``build/leie_demod/place/leie_demod.odb``) with OpenROAD's
``write_verilog``. It then traces each chain in that netlist, starting at
``scan_in[n]`` and following the scan data pin (``SCD``) of each flop and the
flop's ``Q``, through any buffers and inverters, until it reaches
``scan_out[n]``. A net that reaches no scan data pin, or more than one, is
reported as a cut or a fork. The chain lengths used below come from this
trace alone.

The trace is checked against these rules:

============================== ==============================================================
Rule                           Fails when
============================== ==============================================================
clock of each chain            a flop on chains 0 to 6 is not clocked from ``clk``, or one on
                               chain 7 not from ``apb_clk`` (traced back through clock gates
                               and buffers)
balance                        the lengths of chains 0 to 6 differ by more than 8 flops
coverage                       a flop of the netlist is on no chain or on two chains
spares                         a spare flop (an ``sg13g2_sdf*`` named ``spare_*``) is on no
                               chain
last flop                      a chain ends on a flop whose name contains ``first_stage``
single driver                  any net of the netlist has more than one driver
============================== ==============================================================

The architecture asks only for balanced chains. We allow a spread of 8
flops because the stitcher splits the ``clk`` flops by ceiling division,
which leaves the last band up to 6 flops short. A larger spread means a
flop was lost or added.

The script then simulates the whole netlist in Icarus, with the SRAMs as
the kit's functional models. The testbench holds ``test_mode``, ``scan_en``,
``rst_n`` and ``apb_rst_n`` at 1 and every other input at 0, runs both
clocks in phase at 40 ns, and drives a different pseudo-random pattern into
each ``scan_in`` bit. Each pattern is 64 bits longer than the longest
chain. The flops start unknown, so ``scan_out`` is unknown until a chain is
flushed. A chain passes when its ``scan_out`` shows exactly its pattern,
delayed by its traced length (inverted if the chain has an odd number of
inverters). The script prints the delay it actually found, which points to
the place of a fault.

The standard cells are simulated with models that the script generates
from the kit's Liberty (slow corner) for the cells in the netlist. Flops
update with nonblocking assignments and the clock gate is a latch that is
open while the clock is low. The kit's own Verilog models build their flops
from UDPs that switch in the active region, so in a zero-delay run a flop
behind a clock gate could catch the new value of the flop before it. On our
netlist both sets of models gave identical ``scan_out`` samples. The kit's
models can be selected with ``--models kit``.

Run it with::

    python3 scripts/scan_shift.py

It takes one to two minutes with either set of models. Scratch files go
to ``build/scansim``. ``--netlist FILE`` checks a netlist file instead of
the database, which is how the bad inputs below were made. The script
prints one line per chain, with its count of spare flops, and the total of
spare flops. It exits with 1 if any chain fails, if any rule fails or if the
netlist cannot be written, traced or simulated. A net named like an instance
makes the netlist illegal Verilog, and the script stops on it before Icarus.

Four-state reset simulation
---------------------------

``tb/reset_x_tb.sv`` checks that no output of the RTL is unknown once the
resets have been applied. It is not the sign-off testbench.
``scripts/reset_x.sh`` compiles the RTL of ``design.json`` with Icarus
(``-g2012``), together with the kit's SRAM models (``FUNCTIONAL`` defined)
and a stand-in for the clock gate ``sg13g2_slgcp_1`` that is placed in the
testbench file and follows the cell's Liberty function. Every register
starts unknown, which is the Icarus default.

Both resets are asserted at time 0, with every other input at a known
value (``test_mode``, ``scan_en`` and ``ddc_valid`` at 0). ``apb_rst_n`` is
released at 203 ns and ``rst_n`` at 211.3 ns, off both clock edges. The
testbench then makes seven APB reads (including an unmapped and a
misaligned address), waits 400 ``clk`` cycles with ``ddc_valid`` low and
makes two more reads. Outputs are sampled at every falling edge of their
own clock from the start of the run:

============== ======== ==================================================
Output         Clock    Must be 0 or 1
============== ======== ==================================================
``llr_valid``  ``clk``  always
``scan_out``   ``clk``  always
``llr_data``   ``clk``  while ``llr_valid`` is high
``pready``     apb      always
``pslverr``    apb      always
``prdata``     apb      while ``psel``, ``penable`` and ``pready`` are high
                        in a read
============== ======== ==================================================

The run fails on any unknown sample, and also when a read gets no
``pready`` within 16 cycles. Run it with::

    sh scripts/reset_x.sh

It takes about a second. A file given on the command line replaces the RTL
file of the same name, which is how the bad input below was made.

Results
-------

On the placed database that we checked, every chain failed. The netlist
written from it had two drivers on each ``scan_out`` bit, the last flop and
the port buffer that synthesis put behind the placeholder tie cell. The
stitcher had moved the port to the last flop but left the buffer on the old
net, which keeps the port's name. The output was unknown wherever the
pattern held a 1::

    chain 0  clk       453 flops  delay none  FAIL
      8 nets have several drivers, first u_config_cdc.held_status[17]
      chain 0: scan_out[0] has 2 drivers (_69446_, u_config_cdc.held_status[17]_reg)
      chain 0: scan_out[0] never shows the pattern, 260 of 517 bits differ after 453 cycles (260 unknown)

The placement stage now removes the placeholder tie cell and its buffer.
Until the database is rebuilt with that change, we checked the same fix on
a copy: the eight buffers and their tie cells were removed from the
database in a scratch OpenROAD session before the netlist was written.
Every chain then passed with both sets of cell models.

Each check was also run on bad inputs:

======================================================= ========================================================
Bad input                                               Result
======================================================= ========================================================
database as built (placeholder drivers left)            all 8 chains FAIL, single driver FAIL
``SCD`` of flops 100 and 200 of chain 3 swapped         chain 3 shifts with 353 flops, balance FAIL (spread
                                                        100), coverage FAIL (100 flops on no chain)
``SCE`` of flop 300 of chain 5 tied low                 chain 5 FAIL, pattern found after 448 cycles instead
                                                        of 453
last flop of chain 0 renamed to ``first_stage``,        chain 0 FAIL (ends on a first stage), chain 7 FAIL
one chain 7 flop moved to ``clk``                       (``u_apb_regs.prdata[10]_reg`` clocked from ``clk``)
``apb_regs`` without the reset of ``pslverr``           reset check FAIL, ``pslverr`` unknown from 20 ns until
                                                        the first read (17 samples)
======================================================= ========================================================

With the RTL of the current tree the reset check passes. Its nine reads all
completed, and the last ``STATUS`` read returned ``cfg_valid`` = 1. It also
passed once with the kit's own clock gate model (Icarus 13.0) in place of
the stand-in.

What the checks leave out
-------------------------

- No capture cycle is simulated and no test patterns are generated, so the
  checks say nothing about fault coverage or capture timing.
- The shift simulation has zero delay. Shift timing and hold are left to
  sign-off in the ``shift`` mode.
- The placement of each chain's ends beside the south test pins is not
  checked here.
- ``llr_valid`` stays low for the whole reset run, because no samples are
  sent, so the check of ``llr_data`` never comes into effect. Unknowns that
  appear only under traffic are left to the testbench.
- The shift simulation has not yet been run on a routed database.
