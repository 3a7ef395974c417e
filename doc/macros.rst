Macros and wrappers
===================

In synthesis ``eqm_clock_gate`` becomes one ``ICGx1_ASAP7_75t_R``, with ``CLK``
on ``clk``, ``ENA`` on ``enable``, ``SE`` on ``test_enable`` and ``GCLK`` on
``gated_clk``.

Every memory in the design is one of four macro types from the kit's set of
abstract memories. The kit gives a LEF and a Liberty view for each, but no
layout and no usable simulation model, so we keep our own models in
``macros/models/`` and reach every macro through a wrapper in ``rtl/``. The rest
of the RTL never instantiates a macro directly.

The macros
----------

.. list-table::
   :header-rows: 1

   * - Macro
     - Words x bits
     - Size (um)
     - LEF area (um2)
     - Ports
     - Used for
   * - ``fakeregfile_128x64``
     - 128 x 64
     - 8.36 x 33.60
     - 280.9
     - one write, one read, own clocks
     - CQ context banks, 4 per slice
   * - ``fakeregfile_64x64``
     - 64 x 64
     - 8.36 x 28.00
     - 234.1
     - one write, one read, own clocks
     - EQE FIFO, 4 at the top
   * - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42.00
     - 702.2
     - single port
     - timer wheel, 2 per slice; MSI-X table, 1 at the top
   * - ``fakeram7_128x64``
     - 128 x 64
     - 16.72 x 21.60
     - 361.2
     - single port
     - EQ context, 2 at the top

That is 2,528 um2 of macros per slice and 2,361 um2 at the top. The Liberty
areas are smaller than the LEF outlines (275.2, 229.3, 688.0 and 344.0 um2), so
utilization figures must take the LEF's.

Every signal pin sits on M4 along the macro's west edge, and M1 to M4 are
blocked over the whole macro. A macro whose pins must face east is placed
mirrored about its vertical axis (``MY``).

Pins
~~~~

The LEF and the Liberty agree on every signal pin's name, width and direction.
Our models have exactly these ports.

.. list-table::
   :header-rows: 1

   * - Register files (``N`` = 7 for 128 rows, 6 for 64)
     - Single-port SRAMs (``N`` = 8 for ``fakeram_256x64``, 7 for ``fakeram7_128x64``)
   * - ``wclk``, ``wen_in``, ``waddr_in[N-1:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]`` (in)
     - ``clk``, ``ce_in``, ``we_in``, ``addr_in[N-1:0]``, ``wd_in[63:0]`` (in)
   * - ``rclk``, ``ren_in``, ``raddr_in[N-1:0]`` (in), ``rdata_out[63:0]`` (out)
     - ``rd_out[63:0]`` (out)

Timing views
~~~~~~~~~~~~

Each macro has a single Liberty file, characterized at one typical condition
(``tt_1.0_25.0``), and the same tables serve the slow and the fast corner. Every
timing figure at a macro pin is therefore an estimate. The tables are flat:

.. list-table::
   :header-rows: 1

   * - Arc
     - Value
   * - Read clock to data out (``rclk`` to ``rdata_out``, ``clk`` to ``rd_out``), every slew and load
     - 218 ps
   * - Output transition, 5 fF to 500 fF
     - 9 ps to 227 ps
   * - Setup of every input to the rising edge of its port's clock
     - 50 ps
   * - Hold of every input after that edge
     - 50 ps
   * - Minimum clock period
     - 157 ps
   * - Input capacitance, clock pins and other inputs
     - 25 fF and 5 fF

The 50 ps hold is several times that of the kit's flip-flops, so the paths
into each macro need hold repair of their own.

Models
------

The register file models write at the rising edge of ``wclk`` when ``wen_in``
is high. Each bit whose ``wmask_in`` bit is 1 takes ``wdata_in``, and the other
bits keep their value. At the rising edge of ``rclk`` with ``ren_in`` high,
``rdata_out`` takes the stored word, and it holds its value at every other
edge. Neither the Liberty nor any of the kit's models gives the polarity of
``wmask_in`` (the Liberty lists it as a write pin and the kit's register file
models ignore it), so we take the usual convention that a 1 writes the bit.

When both ports run on one clock and a read and a write of the same row meet
at one edge, the read returns the old word. The context banks depend on this
(the pipeline's hazard compare covers the cycle after write-back for exactly
that reason), and the models do it naturally because both ports update with
nonblocking assignments. For example, if row 5 holds ``A`` and ``B`` is written
to it at the edge where row 5 is read, ``rdata_out`` shows ``A`` and the next
read of row 5 shows ``B``.

The single-port models act at the rising edge of ``clk`` when ``ce_in`` is high.
With ``we_in`` high, ``wd_in`` replaces the whole word. With ``we_in`` low,
``rd_out`` takes the stored word. ``rd_out`` keeps its value during a write and
while ``ce_in`` is low.

The models are plain Verilog without system tasks, so the same files serve the
RTL benches, Verilator builds and the gate-level runs. Contents start
uninitialised, and gate-level simulation fills them at random.

We wrote our own because the kit's models can't be used. Its ``fakeram_256x64``
ORs each write into the old word, so zeros never clear a one (a timer slot
would never empty and an MSI-X pending bit would never clear). Its
``fakeregfile`` models have the single-port pin list of a fakeram, and
``fakeram7_128x64`` ships only an empty black box.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Ports
   * - ``eqm_rf128x64_ram``
     - ``fakeregfile_128x64``
     - ``clk``, ``rd_en``, ``rd_addr[6:0]``, ``rd_data[63:0]``, ``wr_en``, ``wr_addr[6:0]``, ``wr_data[63:0]``
   * - ``eqm_rf64x64_ram``
     - ``fakeregfile_64x64``
     - ``wr_clk``, ``wr_en``, ``wr_addr[5:0]``, ``wr_data[63:0]``, ``rd_clk``, ``rd_en``, ``rd_addr[5:0]``, ``rd_data[63:0]``
   * - ``eqm_sp256x64_ram``
     - ``fakeram_256x64``
     - ``clk``, ``en``, ``wr``, ``addr[7:0]``, ``wr_data[63:0]``, ``rd_data[63:0]``
   * - ``eqm_sp128x64_ram``
     - ``fakeram7_128x64``
     - ``clk``, ``en``, ``wr``, ``addr[6:0]``, ``wr_data[63:0]``, ``rd_data[63:0]``

The macro instance is ``u_macro`` in every wrapper. ``eqm_rf128x64_ram`` ties
both macro clocks to ``clk``, and both register file wrappers tie ``wmask_in``
to all ones, so every write is a whole word. Read data appears after the edge
that samples the read request and stays until the next read.

``eqm_clock_gate`` holds ``enable | test_enable`` in a latch that is open while
``clk`` is low and passes ``clk & latch``. A change of ``enable`` after a rising
edge can therefore only affect the next pulse. ``eqm_sync`` is a two-flop
synchronizer (registers ``stage1`` and ``stage2``, ``q`` from ``stage2``) with a
synchronous, active-high ``clear``. Like every register in the design it has no
asynchronous reset, because the kit's scan flops have none.

Unit tests
----------

The benches in ``tests/models/`` run without make::

    tests/models/run.sh

The script builds each bench with Verilator (``--binary --timing``, two build
jobs, one simulation thread) under ``build/models/NAME/``, keeps the build and
run logs there, and exits non-zero if any bench fails or runs past two
minutes. It takes about 80 seconds.

``tb_regfile`` writes ones to every row, writes zeros over them, reads every
row back, then writes random words under random masks and checks the masked
result. It then reads and writes every row at one edge and expects the old
word, checks that ``rdata_out`` holds while ``ren_in`` is low, and runs 8,000
cycles of random traffic against its own copy of the contents. Where the unit
has two clocks, it finishes with the read port on a 1.25 ns clock and the write
port on 1.0 ns. ``tb_sram`` does the same for the single-port models, and also
checks that ``rd_out`` holds during writes and while ``ce_in`` is low. Each of
these benches also runs once through its wrapper, with the mask held at ones.

``tb_clock_gate`` is the race test. Registers on ``clk`` launch a counter and
an enable that changes every one to five cycles. A register on ``gated_clk``
captures the counter and is compared with a register on ``clk`` that captures
only when the enable was high before the edge. A counter on ``gated_clk`` is
also sampled back on ``clk``. Each ``gated_clk`` transition must coincide with
one of ``clk``, and ``test_enable`` is raised for 200 cycles to check that it
opens the gate. The bench runs on Verilator and on Icarus, since the reset
simulation uses Icarus. Neither simulator showed a race with the latch form
above. A bench that changes ``test_enable`` at the rising edge from an
``initial`` block does race with its own reference, so the bench drives it at
the falling edge.

``tb_sync`` checks the two-edge delay of ``eqm_sync`` and its clear, reading
``stage1`` and ``stage2`` by name.

Results with Verilator 5.046 and Icarus Verilog 13.0:

.. list-table::
   :header-rows: 1

   * - Run
     - Unit
     - Result
   * - ``regfile_128``, ``regfile_64``
     - ``fakeregfile_128x64``, ``fakeregfile_64x64``
     - pass, 9,242 and 8,634 checks
   * - ``rf128x64_ram``, ``rf64x64_ram``
     - ``eqm_rf128x64_ram``, ``eqm_rf64x64_ram``
     - pass, 9,049 and 8,634 checks
   * - ``sram_256``, ``sram_128``
     - ``fakeram_256x64``, ``fakeram7_128x64``
     - pass, 9,826 and 8,930 checks
   * - ``sp256x64_ram``, ``sp128x64_ram``
     - ``eqm_sp256x64_ram``, ``eqm_sp128x64_ram``
     - pass, 9,826 and 8,930 checks
   * - ``clock_gate``, ``clock_gate_icarus``
     - ``eqm_clock_gate``
     - pass, 7,444 checks (1,323 edges passed, 1,077 blocked) and 7,445 checks
   * - ``sync``
     - ``eqm_sync``
     - pass, 603 checks
   * - ``kit_fakeram_256x64``
     - the kit's ``fakeram_256x64``
     - fails, as it must

The last run shows that the SRAM bench catches an OR-ing write. It builds
``tb_sram`` against the kit's model, read where it is installed::

    verilator --binary --timing -j 2 -Wno-fatal -Itests/models -Mdir build/models/kit_fakeram_256x64 \
        --top-module tb_sram -GDEPTH=256 tests/models/tb_sram.sv \
        $FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v macros/models/fakeram7_128x64.v
    build/models/kit_fakeram_256x64/Vtb_sram

It stops at the first read of zeros written over ones::

    MISMATCH zeros over ones at 771000: rd_out ffffffffffffffff, expected 0000000000000000
    [10084000] %Fatal: result.svh:20: Assertion failed in tb_sram.report: MODEL FAIL fakeram_256x64 (9314 of 9826 checks failed)

Most of the other failed checks come from two more differences of that model:
it updates ``rd_out`` during a write and drives it unknown while ``ce_in`` is
low. ``run.sh`` repeats this run and fails if the bench ever accepts the kit's
model or if the file is missing. With the read data of our
``fakeregfile_64x64`` model inverted in bit 0, in a copy of the tree,
``run.sh`` reported ``regfile_64`` and ``rf64x64_ram`` as failed and exited
with status 1.

Not covered here: the models carry no timing, so setup, hold and clock-to-out
are checked only by static timing against the Liberty. A read and a write of
one row on two unrelated clocks within the setup window has no defined result
in a real macro. The models return the old word only when both edges fall in
the same simulation step, and the EQE FIFO must never rely on either outcome.
