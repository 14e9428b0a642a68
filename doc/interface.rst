Interface of amxeq_slice
========================

This note gives everything that can be seen at the ports and registers of
``amxeq_slice``. A testbench written from it alone should be able to check the
block. The parameter ``TAPS`` (taps per sub-filter, 3 to 6) changes the sizes
below, and ``NCOEF`` stands for ``4*TAPS``, the number of coefficients and
gradients. Signed values are two's complement.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Relation
   * - ``core_clk``
     - 914.286 ps (1.09375 GHz)
     - 10 ns
     - main clock
   * - ``cfg_clk``
     - 1828.571 ps
     - 10 ns
     - ``core_clk`` divided by 2, rising edges aligned with ``core_clk``
   * - ``mon_clk``
     - 6.4 ns (156.25 MHz)
     - 10 ns
     - asynchronous to both

All ports except the resets and ``mon_data``/``mon_valid`` are sampled on or
launched from ``core_clk``, apart from the AXI4-Lite ports, which belong to
``cfg_clk``. Every port is used on the rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``, ``cfg_clk``, ``mon_clk``
     - in
     -
     - west
     - clocks
   * - ``core_rst_n``, ``cfg_rst_n``, ``mon_rst_n``
     - in
     - async
     - west
     - active-low resets, one per clock domain
   * - ``win_data[127:0]``, ``win_valid``
     - in
     - core
     - north
     - window of 16 samples, sample ``i`` in bits ``[8i+7:8i]``
   * - ``gtot_data[31:0]``, ``gtot_valid``
     - in
     - core
     - north
     - lane gradient total, one word per coefficient
   * - ``dac_data[31:0]``, ``dac_valid``
     - out
     - core
     - south
     - four corrected samples, output ``j`` in bits ``[8j+7:8j]``
   * - ``chain_in_data[31:0]``, ``chain_in_valid``
     - in
     - core
     - west
     - gradient chain from the western neighbour
   * - ``chain_out_data[31:0]``, ``chain_out_valid``
     - out
     - core
     - east
     - gradient chain to the eastern neighbour
   * - ``s_axi_*``
     - in/out
     - cfg
     - west
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb``, no ``prot``
   * - ``mon_data[25:0]``, ``mon_valid``
     - in
     - mon
     - west
     - monitor stream ``{position[1:0], cycle[15:0], sample[7:0]}``
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - south-west
     - scan shift enable, test mode; both 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - shift
     - south-west
     - eight scan chains

Resets
------

Each clock domain has its own active-low reset port. A reset port is
asynchronous, and each domain synchronizes its own reset and uses it as a
synchronous reset. The clocks must run during reset.

Minimum length
   Each reset must stay low for at least 40 ns with all three clocks running.
   That is 43 ``core_clk``, 21 ``cfg_clk`` and 6 ``mon_clk`` cycles, which
   covers the two-stage synchronizers, the clock-gate latches, the crossing of
   each reset state into the other domains and the clearing of both ends of
   every handshake.

Internal reset
   The synchronized reset follows the port by two or three cycles of the
   domain's clock, at assertion and at release. While a domain is in reset,
   its ports accept nothing and its valid outputs are 0.

First access
   An access in the first cycle after a reset port rises is legal. AXI
   ``awready``, ``wready`` and ``arready`` stay 0 until both ``cfg_clk`` and
   ``core_clk`` domains are out of reset, so the access waits. Windows,
   chain words and lane-total words that arrive while the core domain is still
   in reset are ignored.

.. list-table:: What each reset clears
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``core_rst_n``
     - window counter, block phase (idle), working and active coefficients
       (all 0, so the DAC samples are 0), a pending set load, accumulators,
       loopback and drop counts, flags, chain and lane-total word index, the
       core end of the request handshake, both sides of the monitor FIFO
     - contents of all 17 SRAMs, the configuration registers
   * - ``cfg_rst_n``
     - configuration registers (all 0), the AXI slave, the cfg end of the
       request handshake
     - all core and monitor state
   * - ``mon_rst_n``
     - monitor input register, both sides of the monitor FIFO
     - all core and cfg state

A core reset during an AXI access that has been accepted and waits for the
core domain ends that access with one ``SLVERR`` response. A write that ends
so may or may not have taken effect. A response already presented stays
stable until it is taken. A cfg reset ends an accepted access without a
response, and whether the access took effect is free. The request handshake
between the domains is held clear while either domain is in reset, so a
reset of one side never creates or repeats a request.

A core or mon reset flushes both sides of the monitor FIFO, and each side
stays flushed until the other has also left reset. Monitor words that arrive
in that time are lost.

Lane-wide rules
   The lane resets the core domains of all 32 slices together. It must hold
   ``win_valid`` low from the assertion of ``core_rst_n`` until at least 4
   ``core_clk`` cycles after its release. The reset synchronizers of two
   slices can release one cycle apart, and this rule keeps their window
   counters equal. A slice whose core domain is reset alone is out of step
   with the lane until the next lane-wide core reset.

Window and DAC samples
----------------------

A window arrives every cycle in which ``win_valid`` is 1. Sample ``s[i]`` is
``win_data[8i+7:8i]``, signed 8 bits. The four outputs of a window lie at
window positions 12 to 15. Even outputs (``j`` = 0, 2) belong to the even
sub-DAC stream and odd outputs (``j`` = 1, 3) to the odd one.

Every valid window is numbered by a 16-bit window counter. The first valid
window after a core reset is number 0, and the count wraps at 65,536.
``WINDOW_COUNT`` reads the number of the next window.

The FIR has four sub-filters of ``TAPS`` taps with 10-bit signed coefficients
``c[f]``, ``f = g*TAPS + k`` for sub-filter ``g`` (0 ee, 1 eo, 2 oe, 3 oo) and
tap ``k``. Output ``j`` of a window is

.. code-block:: text

   even j:  acc = sum over k of  c[0*TAPS+k] * s[12+j-2k]  +  c[1*TAPS+k] * s[11+j-2k]
   odd j:   acc = sum over k of  c[3*TAPS+k] * s[12+j-2k]  +  c[2*TAPS+k] * s[11+j-2k]
   y[j] = saturate to -128..127 of ((acc + 128) >> 8)       (arithmetic shift)

A coefficient of 256 is unity gain. The samples of a window appear on
``dac_data`` with ``dac_valid`` = 1 exactly 6 cycles after the cycle in which
the window was on ``win_data``. The latency is the same for every coefficient
set. A cycle without ``win_valid`` gives a cycle without ``dac_valid``.
``dac_data`` is 0 in every cycle in which ``dac_valid`` is 0, in reset as
well.

Coefficients
------------

The active coefficients drive the FIR. The working coefficients are 16 bits
signed, and the active coefficient ``c[f]`` is bits ``[15:6]`` of working
coefficient ``f``. The active copy changes all at once, so no window is
computed with two sets.

Set load
   ``CONTROL.LOAD`` reads set ``SET_SELECT.LOAD_SET`` from the coefficient SRAM
   and arms a load at window number ``LOAD_COUNT``. ``LOAD_COUNT`` is copied
   when the command is served, so a later write of it does not move the armed
   load. The set is read when the
   command is served, so later writes to that set do not change the armed
   load. The window numbered ``LOAD_COUNT`` is the first one computed with the
   loaded set. The load sets each working coefficient to ``{field, 6'b0}`` and
   the active copy to the fields. A second ``LOAD`` before the first is
   applied replaces it. ``STATUS.LOAD_PENDING`` is 1 while a load is armed.

Set store
   ``CONTROL.STORE`` writes bits ``[15:6]`` of every working coefficient into
   set ``SET_SELECT.STORE_SET``. Bits above ``40*TAPS`` are written as 0.

A set is one 256-bit SRAM row of ``NCOEF`` fields of 10 bits, field ``f`` in
bits ``[10f+9:10f]``. Bits above ``40*TAPS`` read as 0 and are written as 0.

Lane total
   After a block, the lane returns ``NCOEF`` words on ``gtot_data`` back to
   back, index 0 first. Word ``f`` updates working coefficient ``f``:
   ``w[f] = saturate to -32768..32767 of (w[f] + (gtot >>> STEP))``, where the
   arithmetic shift and the sum are done at full width. A word on
   ``gtot_data`` in cycle ``t`` has updated its working coefficient by cycle
   ``t+3``. The cycle after word ``NCOEF-1`` is applied, the active copy is
   loaded from bits ``[15:6]`` of the working coefficients, and the window on
   ``win_data`` 3 cycles after that last word is the first one computed with
   the updated set. The word index restarts at 0 after any cycle
   without ``gtot_valid``. Words beyond ``NCOEF-1`` are ignored. After a core
   reset, words are ignored until ``gtot_valid`` has been 0 at a rising edge
   of ``core_clk`` at which the core domain is out of reset.

A set load meets a lane total
   The load wins. Once a load is applied during a lane-total sequence, the
   words of that sequence still to be applied are ignored, and the active
   copy is not reloaded at its end. Words applied before the load are
   overwritten by it, so the working and active coefficients hold exactly the
   loaded set.

Training block
--------------

A block is 2,048 windows. ``CONTROL.START`` copies ``CAPTURE_START`` and
``ACCUM_START`` and starts a block from any phase. It also clears the
accumulators' done state, the loopback count, the drop count and the
flags. ``CONTROL.ABORT`` returns to idle and clears nothing else (counts,
flags, ``BLOCK_CYCLES`` and an armed load stay). The phases are:

.. list-table::
   :header-rows: 1

   * - ``STATUS.PHASE``
     - Name
     - Ends when
   * - 0
     - idle
     - ``START``
   * - 1
     - wait
     - the window numbered ``CAPTURE_START`` arrives
   * - 2
     - capture
     - window ``CAPTURE_START + 2047`` has been written
   * - 3
     - loopback
     - the window numbered ``ACCUM_START`` arrives
   * - 4
     - accumulate
     - the last multiply-accumulate of row 2,047 is done
   * - 5
     - done
     - ``START`` or ``ABORT``

Capture
   Row ``r`` (0 to 2,047) holds window number ``CAPTURE_START + r``. Capture
   writes the whole window and marks each of the four observed-sample bytes of
   the row with 0x80.

Loopback
   The monitor stream carries the observed DAC samples. ``mon_data`` is
   ``{position[1:0], cycle[15:0], sample[7:0]}``, where ``cycle`` is the number
   of the window that the sample belongs to and ``position`` is its output
   ``j``. During loopback the lane replays the 2,048 captured windows, and the
   monitor receiver stamps each sample with the number of the matching
   captured window, so a sample of replayed row ``r`` carries
   ``CAPTURE_START + r``. A sample of value -128 is clipped to -127 on entry.
   A word with ``(cycle - CAPTURE_START) mod 65536`` from 0 to 2,047 is written
   as byte ``position`` of that row. The loopback count rises by one when the
   byte held 0x80 before the write, so a repeated sample does not count. The
   loopback is complete when the count reaches 8,192 (``STATUS.COMPLETE``).
   Every other word is dropped and counted in ``DROP_COUNT``, and so is every
   word that leaves the FIFO outside the loopback phase. The FIFO holds 8
   words. The stream has no ready, so a word that meets a full FIFO is lost and
   sets ``STATUS.OVERFLOW``.

Accumulate
   The gradient of coefficient ``f`` is summed over the 2,048 rows, with the
   error ``e[j] = s[12+j] - o[j]`` of the captured sample and the observed
   sample ``o[j]`` (9 bits signed):

   .. code-block:: text

      ee (g=0): sum over even j of  e[j] * s[12+j-2k]
      eo (g=1): sum over even j of  e[j] * s[11+j-2k]
      oe (g=2): sum over odd j of   e[j] * s[11+j-2k]
      oo (g=3): sum over odd j of   e[j] * s[12+j-2k]

   Each sum is held in a 28-bit signed accumulator. Accumulation starts a
   fixed number of cycles after the window numbered ``ACCUM_START``, takes
   ``2*TAPS`` cycles a row, and ends in the done phase.
   ``BLOCK_CYCLES`` gives the number of cycles from the cycle in which the
   window numbered ``ACCUM_START`` is on ``win_data`` to the first cycle of
   the done phase, in which a chain word is added. It reads 0 after a core
   reset and after ``START`` until accumulation starts, and holds its total
   from the done phase until the next ``START`` or core reset. In between,
   its value is free.

Gradient chain
--------------

After a block, the lane sends ``NCOEF`` chain words back to back, index 0
first, into the west end of the chain. A slice registers the word, adds its
own gradient ``f`` shifted right by one and sign-extended to 32 bits, and
registers the sum on ``chain_out_data``. A word leaves exactly 2 cycles after
it arrives. The sum wraps at 32 bits, which 32 slices cannot reach. A word
that arrives in any phase but done, idle included, is passed on unchanged and
sets ``STATUS.EARLY_CHAIN`` (only a word that would otherwise have been
added sets it). Words beyond index ``NCOEF-1`` pass unchanged.
The word index restarts after any cycle without ``chain_in_valid``. After a
core reset, words are passed unchanged until ``chain_in_valid`` has been 0 at
a rising edge of ``core_clk`` at which the core domain is out of reset.

Registers
---------

The AXI4-Lite slave serves one access at a time, and accepts the next only
after the previous response has been taken. It accepts a write when both
``awvalid`` and ``wvalid`` are 1, raising ``awready`` and ``wready`` together
for one cycle. If a read and a write are both waiting in the same cycle, the
read is served first. Responses stay until taken. A read or write of an
address that maps to no register (``WORKING[f]`` with ``f`` of ``NCOEF`` or
more among them) gives ``SLVERR``, and such a read returns 0. Address bits
``[1:0]`` are ignored. Writes to read-only registers are ignored with
``OKAY``. Read-write registers honour ``wstrb`` byte by byte, and a
``CONTROL`` write acts only when ``wstrb[0]`` is set.

The ready outputs are registered, so an access can still be accepted in the
first ``cfg_clk`` cycle in which a core reset is in force. If that access
needs the core domain (a ``CONTROL`` write or a ``SET`` access) it ends with
``SLVERR``, and an access to a local register completes normally.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``[31:8]`` 0x414D58, ``[7:4]`` version 1, ``[3:0]`` ``TAPS``
   * - 0x004
     - ``CONTROL``
     - WO, reads 0
     - ``[0]`` START, ``[1]`` ABORT, ``[2]`` LOAD, ``[3]`` STORE
   * - 0x008
     - ``STATUS``
     - RO
     - ``[2:0]`` PHASE, ``[3]`` LOAD_PENDING, ``[4]`` COMPLETE, ``[8]``
       EARLY_CHAIN, ``[9]`` OVERFLOW
   * - 0x00C
     - ``CAPTURE_START``
     - RW
     - ``[15:0]``
   * - 0x010
     - ``ACCUM_START``
     - RW
     - ``[15:0]``
   * - 0x014
     - ``LOAD_COUNT``
     - RW
     - ``[15:0]``
   * - 0x018
     - ``SET_SELECT``
     - RW
     - ``[5:0]`` LOAD_SET, ``[13:8]`` STORE_SET
   * - 0x01C
     - ``STEP``
     - RW
     - ``[4:0]``
   * - 0x020
     - ``WINDOW_COUNT``
     - RO
     - ``[15:0]``
   * - 0x024
     - ``LOOPBACK_COUNT``
     - RO
     - ``[13:0]``
   * - 0x028
     - ``DROP_COUNT``
     - RO
     - ``[15:0]``, saturating
   * - 0x02C
     - ``BLOCK_CYCLES``
     - RO
     - ``[15:0]``
   * - 0x100 + 4f
     - ``WORKING[f]``
     - RO
     - ``[15:0]`` working coefficient ``f``, ``f`` < ``NCOEF``
   * - 0x800 + 32s + 4w
     - ``SET[s][w]``
     - RW
     - bits ``[32w+31:32w]`` of set ``s`` (0 to 63), word ``w`` (0 to 7)

Unused register bits read as 0. A ``CONTROL`` write with several bits set
performs only the first of ABORT, START, STORE, LOAD. A write to ``CONTROL``
or ``SET`` and a read of ``SET`` are served by the core domain, and the
response follows their completion there. A ``SET`` write is a
read-merge-write of the row that honours ``wstrb``, and a ``wstrb`` byte
that falls above bit ``40*TAPS - 1`` is written as 0.

Order of requests
   All accesses to the coefficient SRAM (AXI reads and writes of a set,
   ``LOAD``, ``STORE``) come through the AXI slave and are done in the order
   in which the slave accepts them. A set load applied at its window count
   uses the row that was read when ``LOAD`` was served. Capture writes,
   loopback writes and LMS reads of the training banks belong to different
   phases and never meet.

Scan
----

In scan shift, ``scan_en`` and ``test_mode`` are 1. With ``test_mode`` at 1
all three clocks run at 100 MHz, in capture as in shift. There are eight
chains, ``scan_in[c]`` to ``scan_out[c]``: chains 0 to 5 on ``core_clk``,
chain 6 on ``cfg_clk`` and chain 7 on ``mon_clk``. The scan flip-flops have
only an inverted output, so each stage inverts. In functional mode
``scan_out`` is not defined.

With ``test_mode`` at 1, in shift as well as in capture (``scan_en`` = 0), the
reset synchronizers are bypassed and each domain's reset follows its port
directly. A domain is reset at every rising edge of its clock at which its
reset port is low. It enters reset at the first edge after the port falls and
leaves it at the first edge after the port rises. The minimum length of 40 ns
applies in test mode as well.
