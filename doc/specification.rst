Loggerhead-ERC specification
============================

Loggerhead-ERC is the expected-response compare engine of the in-system test
controller. During the key-on and key-off self-tests it compares the scan
unloads of the SoC's cores with expected responses, masks unknown (X) bits by
decompressing mask codewords, counts fails per chain, reports pattern fail to
the test sequencer and logs every failing cycle. It never stalls the shift:
when data is missing for a beat, that beat is not compared, an error is
reported and later beats are still accepted.

The block is one flat level, ``loggerhead_erc``, in sky130hd with seven SRAM
macros. Its ports are listed in the interface specification. Integration rules
(rate switching, fabric stall budget, resets, power feed, scan) are in the
integration notes.

Overview
--------

A fetch unit on ``clk_fab`` reads the test program from external memory over a
128-bit AXI4 manager port. The program passes through the program FIFO to
``clk_cmp``. There the stream parser routes each line to the configuration
registers, the mask table, the prefetch, the codeword queue or the pattern
queue. Expected words wait in a 512-entry prefetch. Mask codewords are grouped
and applied by the mask decompressor, one group per cycle, giving one 64-bit
mask per beat. The compare array checks the 64 unloaded chain bits of each
beat, counts fails per chain and drives the sequencer outputs. Failing cycles
are written to the fail log. On command the dump reader packs the counters and
the log into 128-bit lines, which cross back through the dump FIFO and leave as
AXI4 writes.

.. table:: Units

   =====================  ==========  ==============================================  ===============================
   Unit                   Clock       Function                                        Storage
   =====================  ==========  ==============================================  ===============================
   fetch                  clk_fab     program reads, packet framing, error checks     read skid buffer
   program FIFO           crossing    128-bit line and 3-bit tag, 2 reads a cycle     ``FIFO_DEPTH`` entries
   stream parser          clk_cmp     routes up to two lines a cycle                  header registers
   prefetch               clk_cmp     512 x 64 expected words                         two 512x32 SRAMs
   codeword queue         clk_cmp     64 codewords, 8 or 16 in, up to 4 out           flip-flops
   group parser           clk_cmp     splits groups, pre-decodes per chain            flip-flops
   mask decompressor      clk_cmp     one group a cycle, 256 stored masks             two 256x32 SRAMs, mask FIFO
   pattern queue          clk_cmp     shift length and number of next patterns        four entries
   compare array          clk_cmp     compare, fail counters, pattern result          flip-flops
   fail log               clk_cmp     96-bit record per failing cycle                 three 512x32 SRAMs
   dump reader            clk_cmp     packs counters and records into lines           flip-flops
   dump FIFO              crossing    128-bit lines                                   ``FIFO_DEPTH`` entries
   dump writer            clk_fab     AXI4 write bursts, B responses                  flip-flops
   clock and reset        all         clock switch, test muxes, reset synchronizers   wrappers
   =====================  ==========  ==============================================  ===============================

Program format
--------------

The program is a sequence of packets in 16-byte lines, starting at the
16-byte aligned address given on ``ctl_prog_addr``. Every packet begins with a
header line:

.. table:: Header line

   ==========  ============================================================
   Bits        Field
   ==========  ============================================================
   [7:0]       packet type
   [31:8]      payload length in lines
   [63:32]     field A
   [127:64]    field B
   ==========  ============================================================

.. table:: Packet types

   ====  ==========  ==============  ================================================
   Code  Type        Payload lines   Fields and payload
   ====  ==========  ==============  ================================================
   1     CONFIG      exactly 1       A: program length in lines, header included
   2     MASKTABLE   1 to 128        two stored masks per line
   3     PATTERN     0               A[15:0]: pattern number, A[31:16]: shift length
   4     EXPECT      1 to 16         two expected words per line
   5     MASK        1 to 16         eight codewords per line
   6     END         0               none
   7     STREAM      1 to 16         A[15:0]: line map, EXPECT and MASK lines mixed
   ====  ==========  ==============  ================================================

Field B and unused bits are written as zero and are not checked.

.. table:: CONFIG payload line

   ==========  ============================================================
   Bits        Field
   ==========  ============================================================
   [63:0]      chain enables, bit c enables chain c
   [95:64]     log address, 16-byte aligned
   [111:96]    pattern count, 1 to 65535
   [127:112]   zero
   ==========  ============================================================

A MASKTABLE line holds stored mask 2i in bits [63:0] and mask 2i+1 in bits
[127:64]. The first MASKTABLE line after CONFIG loads entries 0 and 1 and each
further line the next two, across packets. An EXPECT line holds the expected
word of beat 2j in bits [63:0] and of beat 2j+1 in bits [127:64]. A MASK line
holds eight codewords, the first in bits [15:0]. In a STREAM packet, payload
line i is a MASK line when bit i of the line map is set and an EXPECT line
when it is clear. Map bits at and above the payload length are zero. An expected bit is the value
that the chain must unload.

The program is CONFIG, then any MASKTABLE packets, then the stream of PATTERN,
EXPECT and MASK lines (the stream) in first-use order, then END. The program length counts
every line from the CONFIG header to the END line.

Beats
~~~~~

Beats are numbered from 0 across the whole test. Patterns are numbered from 0
as well. The first PATTERN line carries 0, and the log record's pattern index
is that number. Pattern p has shift length L(p) and its first beat is B(p),
the sum of the shift lengths of the patterns before it. Beat i of pattern p
(0 <= i < L(p)) is beat B(p) + i and uses the expected word and the mask of
that number. A program holds exactly one
expected word and one mask for each beat of its pattern count, so the last
EXPECT line may carry an unused second word, which is ignored. The last MASK
line is filled up with HOLD codewords, which the generator makes by splitting
the last HOLD, and masks past the last beat are never used. Stored masks that
the program does not load have no defined content.

First-use order
~~~~~~~~~~~~~~~

Each stream line has a position:

.. table:: Line positions

   ==================================  ======================================
   Line                                Position
   ==================================  ======================================
   EXPECT line with beats 2j, 2j+1     2j - 510
   PATTERN line of pattern p           B(p) - P
   MASK line                           u - M
   ==================================  ======================================

Here u is the first beat that uses the group containing the line's first
codeword, M is the codeword lead and P the pattern lead. Lines are placed in
order of position, and lines of equal position in the order EXPECT, PATTERN,
MASK, each kind in beat order. The stream is cut into runs of at most 16
EXPECT and MASK lines, ending early only at a PATTERN line. A run of one kind
is an EXPECT or MASK packet, and a mixed run is a STREAM packet.

Where masks change at every beat, EXPECT and MASK lines alternate in this
order. Packets of one kind would then be a line or two long and put a header
beside nearly every payload line. Each header costs a read beat on the AXI bus
even though the fetch unit drops it, so such a stream needs about 1.9 read
beats per beat against the 1.2 that the fabric gives at the fast rate. STREAM
packets keep the cost to one header in 17 lines.

The EXPECT line of beat b+510 is therefore beside the MASK lines first used at
beat b+M and the PATTERN line of a pattern that starts at beat b+P. The
prefetch fills to 512 words before the first beat, while the codeword queue
holds only the first M beats' codewords and the pattern queue the patterns
that start within the first P beats. The leads must meet four rules, derived
under Sizes and margins:

- M is at least 6, so that a mask reaches the compare stage in time.
- The codewords first used in any M+2 consecutive beats, plus seven for a
  partly used line, fit into the codeword queue's 64 entries.
- P is at least 1, so that a pattern entry reaches the pattern queue in time.
- At most four PATTERN lines fall into any P+1 consecutive beats.

The generator takes the largest M up to 510 and the largest P up to M that
the rules allow. At four codewords per beat M is 12, and four one-beat
patterns in a row hold P at 3 or less.

Mask codewords
--------------

.. table:: Codeword encoding

   ==========  =========  ==========================================================
   Bits        Op         Meaning
   ==========  =========  ==========================================================
   [15:14]=0   HOLD n     n = [13:0]; ends the group, its mask serves n+1 beats
   [15:14]=1   SET c      c = [5:0]; chain c becomes X (mask bit 1)
   [15:14]=2   CLEAR c    c = [5:0]; chain c is compared (mask bit 0)
   [15:14]=3   LOAD i     i = [7:0]; the mask becomes stored mask i
   ==========  =========  ==========================================================

Unused codeword bits are zero and are not checked. A mask bit of 1 means that
the chain's bit is X and is not compared.

Codewords are taken in groups of one to four. A group ends after a HOLD, after
its fourth codeword, or just before a second LOAD, which then starts the next
group. END also ends a group that is still open. The codewords of a group act
on the previous mask in order, so a LOAD overwrites an earlier SET or CLEAR of
the group and a later SET or CLEAR acts on the loaded mask. A group that ends with HOLD n gives the same mask to n+1
consecutive beats; any other group gives its mask to one beat. A HOLD may run
across a pattern boundary. The mask starts at all zeros at CONFIG.

The group parser resolves, for every chain, whether the group keeps the old
bit, takes the stored mask's bit, or sets it to a constant, and reads the
stored mask one cycle ahead. The update stage is then a 3:1 selection per bit
behind the mask table's half-cycle read, which closes the one-cycle mask loop
at four codewords per cycle.

Compare
-------

A beat is one cycle of ``clk_cmp`` with ``unload_valid`` high. For beat k:

.. table:: Compare of a beat

   ====================  ==============================================================
   Signal                Value
   ====================  ==============================================================
   fail vector f         ``enable & ~mask(k) & (unload_data ^ expected(k))``
   failing cycle         f is not zero
   chain counter c       incremented when f[c] is 1, saturating at 65535
   pattern fail          any failing cycle of the pattern, or any beat error in it
   ====================  ==============================================================

The beat is registered at the port (cycle 1), compared with its expected word
and mask (cycle 2), reduced into the pattern result (cycle 3) and driven on
``seq_pattern_done`` and ``seq_pattern_fail`` from a register (cycle 4).
``seq_pattern_done`` is a one-cycle pulse four cycles after the beat with
``unload_last``. The specification's limit is five cycles. The counters are
cleared at CONFIG and count over the whole test. ``seq_test_done`` rises with
the pattern done of the last pattern, as given by the pattern count. The
compare side then drops the rest of the program as after an error that ends
the test (Errors).

Beat alignment
~~~~~~~~~~~~~~

Every beat takes exactly one expected word and one mask, by beat number, so a
miss never shifts later patterns.

- If word k or mask k has not arrived when beat k is compared, the beat is not
  compared, the pattern is failed and ``seq_error`` is set. Word k and mask k
  are dropped when they arrive, after mask k's group has updated the mask
  state.
- If ``unload_last`` comes at beat i < L(p) - 1, the words and masks of beats
  i+1 to L(p)-1 are dropped, the pattern is failed and ``seq_error`` is set.
- Beats of pattern p after beat L(p) - 1 without ``unload_last`` are not
  compared, the pattern is failed and ``seq_error`` is set. The beat with
  ``unload_last`` ends the pattern.
- If the pattern queue is empty in the cycle in which the first beat of a
  pattern is sampled at the port, that pattern's beats are not compared until
  four cycles after its entry arrives, since the prefetch then moves to the
  pattern's current beat, the pattern is failed and
  ``seq_error`` is set. Its shift length is then taken from the late entry, so
  that later patterns stay aligned.
- A PATTERN line whose pattern number differs from the count of patterns
  since CONFIG is a malformed packet.

Errors of this kind are beat errors. They do not end the test.

Recovery after an early ``unload_last`` is limited by two rates. The masks
of the skipped beats are still produced at one group a cycle, since their
groups update the mask state. The MASK and PATTERN lines of the next pattern
also follow the EXPECT lines of the skipped beats in the stream, and the
prefetch takes new words at one a cycle. After k skipped beats the next
pattern's masks can be up to k + 1 cycles late, since the decompressor works
through the skipped beats' groups at one a cycle and holds only a few masks
ahead, and its pattern entry up to k - P + 1 cycles late. The prefetch takes
two cycles to read from a new position, so the next two beats find no word
unless two cycles without a beat come first. Beats that find no word, mask
or pattern entry become beat errors. A skip past the last word that the
prefetch holds leaves its read position ahead of its writes, and every later
beat then finds no word while beats continue back to back (with P of 510, a
skip of 508 beats or more). While beats continue back to back, mask lead
comes back only where a group serves more than one beat. With a group on
every beat, every later beat is a beat error until up to k + 1 cycles
without a beat have passed. This is a known limit of the design. A sequencer
that waits k + 1 cycles after an early ``unload_last`` avoids it.

Fail log
--------

Each failing cycle writes one 96-bit record into the next free row of the
log, through a write pipeline of up to three stages:

.. table:: Log record

   ==========  ===========================  ==================
   Bits        Field                        SRAM
   ==========  ===========================  ==================
   [15:0]      pattern index since CONFIG   LOG0 [15:0]
   [31:16]     beat within the pattern      LOG0 [31:16]
   [95:32]     fail vector                  LOG1, LOG2
   ==========  ===========================  ==================

The log holds 512 records. A failing cycle that finds it full is not logged and
sets the overflow flag, shown on ``ctl_log_overflow``. Counters still count.
The log is emptied at CONFIG.

Dump
----

A dump writes 392 lines (6,272 bytes) from the log address of the last CONFIG
that started a test, which is the last CONFIG whose payload was written into
the program FIFO. It starts with eight counter lines, counter c in bits
[16(c mod 8)+15 : 16(c mod 8)] of line c/8. Then 384 record lines hold
records 0 to 511 packed four to three lines, record r in bits
[96(r mod 4)+95 : 96(r mod 4)] of the 384-bit group g = r/4, whose bits
[127:0] are line 3g, [255:128] line 3g+1 and [383:256] line 3g+2 of the
record lines. A row that holds no record is written as zero. Since a failing
cycle has a fail vector that is not zero, a zero record marks an empty row.

The dump writer uses INCR bursts with WSTRB all ones and waits for every B
response. Each burst has 16 beats unless the end of the dump or a 4 KB
boundary clips it. A full dump always crosses at least one 4 KB boundary. A
dump is accepted only while no test or dump runs.

A fabric reset alone keeps the held log address, together with the log and
the counters. A compare reset clears it, and an error found before CONFIG
leaves it unchanged. A dump requested while no address is held, because no
CONFIG has started a test since power-up or since the last compare reset,
writes nothing. ``ctl_busy`` stays low, and ``ctl_done`` and ``ctl_error``
rise at the clk_fab edge at which ``ctl_busy`` would have risen.

Program reads
-------------

The first read of a program is the CONFIG header alone (ARLEN 0), since it
gives the program length. Later reads are INCR bursts of 16-byte beats with
up to four outstanding. Each burst has 16 beats unless the program length or
a 4 KB boundary clips it. ``m_axi_rready`` falls while the read skid buffer
and the program FIFO cannot take a line. The fetch unit drops EXPECT, MASK
and STREAM headers and tags every other line with its kind.

.. table:: Program FIFO tags

   ====  ==================================================
   Tag   Line
   ====  ==================================================
   1     CONFIG payload
   2     MASKTABLE payload
   3     PATTERN line
   4     EXPECT payload
   5     MASK payload
   6     END line
   ====  ==================================================

The stream parser takes up to two lines a cycle, in order, and stops on a line
whose destination is full. ``seq_ready`` rises once the configuration is
loaded, the parser has parsed END or stopped on a full prefetch, codeword
queue or pattern queue, and the first beat's expected word, mask and pattern
entry are at the compare stage. A beat on the port in the cycle after the
first rising ``clk_cmp_out`` edge at which ``seq_ready`` is 1 is therefore
compared. A pause while the mask table is written does not count as a stop,
because the prefetch is still filling then. A program in first-use order
cannot hang before its first beat, because beat 0's lines come before any
line that can stop the parser. A program out of that order (every MASK line
ahead of the EXPECT lines, for example) can leave ``seq_ready`` low, and only
beats sent without it or a reset then end the test.

The program FIFO writes a line into its entry one fabric cycle after the
handshake, and changes the entry's toggle at that edge, so that the compare
side never sees an entry full before its line is written. The handshake
depends on the entry's toggles and on the fetch unit's valid, and decoded
into entry writes in the same cycle it reached the entries' clock gates too
late for the fabric period (run 022 after the tree).

The codeword queue writes a MASK line one cycle after the parser takes it:
the take depends on the line's tag and on the destinations' room, and
decoded into row writes in the same cycle it reached the rows' clock gates
too late for the fast period (run 021, design review X4). The queue counts
the line as used from the take, so its room stays exact, and shows it to
the group parser once written. The parser therefore reports END to the
group parser and to ``seq_ready`` one cycle after it takes the END line, by
when every codeword of the stream is in the queue.

The codeword queue's room flags are registers, made from the rows pushed so
far against the read row of the cycle before, so a row freed by a pop shows
as room one cycle later. The pattern queue is a ring of four entries: a pop
moves its read index only, and a push writes the entries at its write
index. Both keep the stream parser's take, which depends on every
destination's room, off the late paths into the queues (runs 024 and 025).

Errors
------

.. table:: Errors

   ======================================  ==============================================
   Error                                   Effect
   ======================================  ==============================================
   RRESP not OKAY                          ends the test
   BRESP not OKAY                          ends the dump
   malformed packet                        ends the test
   log address not 16-byte aligned         ends the test
   fabric domain reset alone               ends the test
   compare domain reset alone              ends the test or dump on the fabric side
   missing word, mask or pattern entry     beat error
   short or long pattern                   beat error
   ======================================  ==============================================

A packet is malformed when the first line is not a CONFIG header with one
payload line, its type is unknown, its payload length is zero or above the
type's maximum, it runs past the program length, a CONFIG header comes after
the first line, the CONFIG header gives a program length below 3, the pattern
count is zero, a MASKTABLE follows a PATTERN or loads more than 256 masks, a
STREAM line map has a bit set at or above the payload length, a PATTERN has
shift length zero or a pattern number out of order, or END is not the last
line of the program length.

An error that ends the test sets ``ctl_error`` and ``seq_error``, raises
``seq_test_done`` and lowers ``seq_ready``. An error found before the CONFIG
payload has been written into the program FIFO (a malformed CONFIG header or
payload, a program length below 3, an unaligned log address, a zero pattern
count, or a read error on the first two lines) sets only ``ctl_error``. No
test has started on the compare side then, so the sequencer outputs keep their
values and ``seq_ready`` stays low. Later beats are ignored. The compare side
clears the prefetch, the codeword queue, the group parser, the mask FIFO and
the pattern queue, and the stream parser then drops every line up to the next
CONFIG payload. The fetch unit issues no new read, takes and
drops the data of every outstanding read, and only then reports the test as
ended, so that a new program never receives old data.

Clocks
------

.. table:: Clocks

   ==========  ============  ===================================================
   Clock       Period        Source
   ==========  ============  ===================================================
   clk_pll     12.0 ns       PLL, fast rate
   clk_osc     25.0 ns       safety oscillator, slow rate
   clk_cmp     12.0 or 25.0  glitch-free switch of the two, inside the block
   clk_fab     10.0 ns       fabric, asynchronous to both rates
   scan_clk    50.0 ns       test pads, every flop in scan shift
   ==========  ============  ===================================================

The clock switch has one enable chain in each source domain. A side's enable
rises only after the other side's enable is seen low through its two-flop
synchronizer, and changes only on a falling edge of its own clock, so no pulse
is cut. ``rate_sel`` (1 selects clk_pll) and ``pll_lock`` are synchronized into
both sides. The PLL side's enable request is low while ``pll_lock`` is low.

A stopped PLL sends no falling edge, so its enable could never clear. A clk_osc
activity detector therefore watches a divide-by-8 of clk_pll through a
synchronizer. After eight clk_osc cycles with no change it clears the PLL
side's enable chain asynchronously, and the oscillator side then takes over
through its usual handshake.

The detector has two limits. The divider's output changes every four clk_pll
cycles, so a clk_pll slower than about 20 MHz is cut as if it had stopped. A
clk_pll that stops while it drives ``clk_cmp`` and runs again about eight
clk_osc cycles later can be cut in mid-pulse, because the clear then lands
while clk_pll runs. In RTL simulation, stops of 155 to 265 ns left ``clk_cmp``
high pulses as short as 0.5 ns.

``rate_ack`` is the PLL side's enable synchronized to ``clk_cmp``. It rises at
the second rising ``clk_cmp`` edge from clk_pll and falls at the second from
clk_osc. The SoC stops the PLL only after ``rate_ack`` has fallen. While
``test_mode`` is 1 both enables are held low, ``clk_cmp`` is ``scan_clk``
through the test mux, and the switch flops take ``scan_clk`` through their own
test muxes. The switch and the test
muxes are built from NAND2 cells. ``clk_cmp`` is forwarded on ``clk_cmp_out``.

Resets
------

``rst_fab_n`` and ``rst_cmp_n`` assert asynchronously and are released through
a two-flop synchronizer in their own domain. While ``test_mode`` is 1 each
synchronizer's output is replaced by its reset pin.

A domain in reset accepts no transfer on its ports, and its outputs hold their
reset values. The other domain learns of the reset through a synchronizer that
carries both assertion and release, and applies it as a synchronous clear to
its side of both FIFOs and of every toggle-encoded crossing, so that no request
appears from a toggle left at an old value.

.. table:: Reset of one domain alone

   ============  ==================================================================
   Reset         Effect on the other domain
   ============  ==================================================================
   rst_fab_n     The compare side clears its FIFO sides and toggle copies, ends a
                 running test with ``seq_error`` and ``seq_test_done``, and stops
                 a dump. Counters, the log and the held log address are kept.
   rst_cmp_n     The compare domain clears configuration, counters, log, the held
                 log address and mask state. The fabric side clears its FIFO
                 sides and toggle copies, drains outstanding reads, ends an open
                 write burst with WSTRB zero, and sets ``ctl_error`` if a test
                 or dump was running.
   ============  ==================================================================

Each reset must be held low for at least 500 ns, alone or together with the
other.

The compare side sees a fabric reset only on rising ``clk_cmp`` edges, through
its two-flop copy of the fabric domain's running flag, which the reset clears
at once. ``clk_cmp`` goes longest without a rising edge when clk_pll stops
while it drives ``clk_cmp``. The gap is longest when the divider's last change
comes with the last clk_pll edge:

.. list-table:: Longest time without a rising clk_cmp edge
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - clk_osc edges
     - Time, ns
   * - divider's last change taken by the detector's synchronizer
     - 2
     - 50
   * - change seen, eight quiet cycles counted, PLL side cleared
     - 9
     - 225
   * - grant falls, its echo is seen low, oscillator side enabled on the
       falling edge, first rising edge from clk_osc
     - 3
     - 75
   * - total
     - 14
     - 350

An earlier last change of the divider, up to three clk_pll cycles before the
stop, shortens the gap, and RTL simulation of random stops gave 289 to 350 ns.
A fabric reset that begins just after the last edge before the gap must keep
the running flag low over the first two rising edges after it, 375 ns from
its start, and the compare side clears its crossings on the next edge, at
400 ns. The minimum of 500 ns adds 100 ns for the clock path delays of the
netlist and the tolerance of clk_osc. The running flag stays low for two more
clk_fab cycles after the pin rises, which is not counted.

A compare reset needs less. The fabric side sees it within three clk_fab
cycles. The clock switch holds both enables low until two cycles of each
source after the pin rises, so ``clk_cmp`` restarts no sooner than 100 ns after
it (interface specification, Clocks, resets and clock control). It is given
the same minimum.

Sizes and margins
-----------------

.. table:: Derived sizes

   ========================  =============================================================
   Item                      Derivation
   ========================  =============================================================
   FIFO depth                a per-entry round trip is 66 to 88 ns (two synchronizer
                             stages each way plus the write and read cycles), so 8
                             entries carry 1.1 to 1.5 lines per fast cycle, above the 1.0
                             needed at four codewords per beat. Depths 6 and 7 fall short.
                             The program FIFO's write stage adds a fabric cycle (76 to
                             98 ns, 1.0 to 1.3 lines at 8 entries). ``FIFO_DEPTH`` is 16,
                             chosen for the cell count (below): 2.0 to 2.5 lines.
   Bandwidth                 AXI gives one 16-byte line per clk_fab cycle, 1.2 lines per
                             fast compare cycle and 2.5 per slow one. A beat needs half an
                             EXPECT line and up to half a MASK line, plus one header in 17
                             lines, and each pattern adds its PATTERN line and a header
                             (Idle cycles between patterns, below).
   Line take                 in a steady shift the stream parser takes the EXPECT line of
                             position q two cycles before beat q is compared, and the
                             PATTERN and MASK lines behind it in the same or the next
                             cycle at two lines a cycle. A MASK line is thus taken at
                             least M+1 cycles before beat u, one cycle less than M+2 when
                             a PATTERN line of its position shares the cycle with the
                             EXPECT line. A PATTERN line is taken at least P+2 cycles
                             before its first beat.
   Codeword lead M           the first group of a MASK line can be compared six cycles
                             after the take (codeword queue write stage, group parser
                             issue, group register, update stage, mask FIFO run entry,
                             head). M+1 must thus be at least 6, and M at least 5. The
                             minimum of 6 leaves one cycle of margin. The codeword queue
                             bounds M from above at 12, with 64 entries less seven for a
                             partial line at four codewords per beat. Lower densities
                             allow a larger M.
   Pattern lead P            an entry is in the pattern queue from the cycle after the
                             take, and it must be there in the cycle in which the
                             pattern's first beat is sampled at the port, the cycle before
                             its compare. The first beat can thus be compared two cycles
                             after the take, and P of 0 would do. The minimum of 1 leaves
                             one cycle of margin. The queue's four entries bound P from
                             above, with at most four PATTERN lines in any P+1 beats.
   Stall budget              a fabric stall during a shift is absorbed by the lines waiting
                             in the program FIFO and the read skid buffer and by the
                             codeword lead beyond the mask path (M-4 cycles), derived and
                             measured in the integration notes.
   Outline                   macros 1,804,117 um2, at 46% utilization the core is near
                             2,725 x 1,817 um; fixed after synthesis.
   Insertion budget          derived stage by stage under Clock trees; it does not
                             close under the 3.5 ns limit.
   ========================  =============================================================

Idle cycles between patterns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a steady shift the block takes one program line per clk_fab cycle,
headers included, which is 1.2 lines per compare cycle at the fast rate and
2.5 at the slow rate. The stream parser takes up to two lines a cycle, and no
stream needs more, because a beat uses at most half an EXPECT line, half a
MASK line and one PATTERN line once the fetch unit has dropped the headers.
Short patterns can need more lines a beat than the fabric gives, since each
PATTERN line ends a packet and brings a header after it. Lead lost in a
shift comes back only in cycles without a beat, so the sequencer must leave
idle cycles after such patterns.

Let n(p) be the number of program lines from the PATTERN line of pattern p up
to the next PATTERN line or the END line, the PATTERN line and packet headers
included. Between the last beat of pattern p and the first beat of pattern
p+1 the sequencer leaves at least ceil(n(p) / R) - L(p) idle cycles, where R
is 1.2 at the fast rate and 2.5 at the slow rate. The rule has no margin. In
a run of equal patterns, one idle cycle fewer after each pattern lets the
lead run out. At four codewords per beat a pattern of up to 16 beats in such
a run takes L + 2 lines, so at the fast rate patterns of one to three beats
need two idle cycles, of four to nine beats one and of ten or more none. At
the slow rate only one-beat patterns need one.

Cell count and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL (Yosys, flat, mapped to the ss 100 C
1.60 V library, seven SRAMs included in the count) gave 26,103 cells and
279,948 um2 of standard-cell area at ``FIFO_DEPTH`` 8, and 31,548 cells and
345,374 um2 at 16. Each entry of the two FIFOs adds about 680 cells, so the
planned 35,000 cells would need a depth of about 21, outside the allowed 6
to 16. The depth is therefore set to 16, the nearest to 35,000, and the count
stays short of the plan at the parameter's limit. After the timing changes
to the RTL, which added pipeline registers, the synthesized count is 35,931
cells and 388,092 um2 at depth 16. With the seven macros this gives a die of
2738.38 x 1832.40 um (core 2718.14 x 1811.52 um) at 46.0% utilization.
The changes after the RTL freeze (below) bring synthesis to 36,224 cells
and 398,331 um2 (run 025), and the same rule gives 2744.36 x 1832.40 um
(core 2724.12 x 1811.52 um, 5,028,765 um2), within the locked outline goal
of 4,992,000 to 5,043,000 um2.

The locked limits give 70,000 cells. That figure is a ceiling at twice the
estimate, left wide so that a change of synthesis settings never needs a new
limit, and it is not the planned size, which stays as given above.

Floorplan
---------

.. table:: Outline at RTL freeze

   ===================  =====================================================
   Item                 Value
   ===================  =====================================================
   Die                  2738.38 x 1832.40 um, 5,017,808 um2
   Core                 2718.14 x 1811.52 um, 10 um margin on every side
   Utilization          46.0%: 388,092 um2 of cells and 1,804,117 um2 of
                        macros over the core less the PLL keep-out
   PLL keep-out         400 x 400 um at the core's south-west corner, no
                        cells and no met1 to met4
   ===================  =====================================================

The three log macros lie in R0 at the east end of the core, 60 um apart,
with their top edges 200 um below the north edge (bottom at y = 1205.86 um).
The band above them holds the fetch unit, the fabric sides of both FIFOs and
the dump writer under the AXI field, and the dump FIFO's lines reach it
through the channels between the macros. The two mask-table macros lie flush
with the south edge at its east end, 60 um apart, mirrored so that port 0
faces the decompressor. The prefetch pair lies west of the table row with a
120 um channel, mirrored so that port 0 faces the parser above it, and 300 um
below the log row (bottom edge at y = 488.16 um). The compare array and the
decompressor then take the region east of the prefetch pair between the log
row and the tables, beside the unload pins. Every top macro edge lies 0.8 to
1.5 um above a 6.9 um global routing boundary.

Each SRAM has a 10 um halo without rows. Met1 and met2 are blocked over its
outline and 0.14 um beyond it, because the kit's obstructions on those layers
stop 0.62 um inside the outline, and wires in that margin touched the macro's
edge shapes in LVS (run 015).

.. table:: Pins by edge

   ==========  ==============================================================
   Edge        Pins
   ==========  ==============================================================
   North       a field of 1,140 um from the west end, about 2.7 um a pin on
               alternating met2 and met4: the AXI read channel (AR and R),
               then ``ctl_*``, ``clk_fab`` and ``rst_fab_n``, then the write
               channels (AW, W and B), each group with a share of the field
               in proportion to its pin count. The field ends 1.6 mm short
               of the north-east corner.
   East        unload and sequencer pins and ``clk_cmp_out``, lower half
   South       ``clk_pll``, ``clk_osc`` and ``scan_clk`` within 20 um east of
               the keep-out, then the rate, reset, test and scan pins of
               chains 0 to 11
   West        scan pins of chains 12 to 15, just below the middle
   ==========  ==============================================================

Signals are routed on met1 to met4. The grid is met1 rails with met4 straps
every 54.28 um and met5 straps every 27.2 um. The met4 pitch is twice the
kit's default: run 015 dropped 0.32% of the supply on the default grid
against the 3% limit, and the wider pitch returns met4 tracks and removes
half of the via stacks that block met2 and met3.

Global placement follows wirelength and the router's congestion estimate at
a target density of 0.30, with no unit guides. At that density the placer
already puts the units where the data flow wants them, and a global route of
the placed block overflowed by 81 with the route stage's capacity, against
12,225 at 0.35 (run 016 trials).

Clock trees
-----------

The clock switch (synchronizers, activity detector, enable registers and
their gating, NAND muxes and test muxes), the clock input buffers and the
logic that feeds only them are placed as one group in a 120 x 60 um box at
the south-west beside the clock pins, and clk_fab's test mux beside its pin
in the north field. Each tree is then built by script from the entry, with
every register behind the same kind and number of stages:

.. table:: Clock tree stages and their cost at ss with the 5% derate

   ===================  ============================================  ============
   Stage                Cell and load                                 Delay, ns
   ===================  ============================================  ============
   Entry                port buffer clkbuf_8, switch and test mux     0.45
                        NAND2 pairs, from the clk_pll port
   Trunk                clkinv_16 every 700 um or less, an even       0.19 to 0.24
                        count with the tree levels, along a path      a stage
                        that turns round the SRAMs; 3 for clk_cmp
                        (about 2.0 mm), 2 for clk_fab
   Tree                 binary tree of clkinv_16, each node grouped   0.2 to 0.44
                        and placed so that its wires clear the        a level
                        SRAMs; 5 levels for clk_cmp, 4 for
                        clk_fab; a bottom node stepped down to
                        clkinv_8 where its region is early
   Branch               clkbuf_16 for at most 8 leaves within         0.27 to 0.45
                        400 um, stepped down to clkbuf_8, _4, _2 or
                        _1 where its leaves are early and few
   Leaf                 a clone of the register group's clock gate    0.27 to 0.45
                        (sdlclkp_4, at most 5 registers within
                        120 um), or clkbuf_8 for free registers (at
                        most 14 within 150 um); never stepped down
   ===================  ============================================  ============

Each clock gate of the RTL is cloned once for each group of nearby
registers that it clocks. The clones share the gate's enable and test
enable, and each drives its group as a leaf, so that a gate's clock
arrives one stage ahead of its registers' instead of three. A FIFO slot's
registers lie in every bit column of the datapath (1.7 to 2.3 mm apart),
so a slot's gate gets many clones: 1,710 clones of 40 gates in the compare
tree and 1,128 of 20 in the fabric tree on run 018's placement (run 019).
Each gate's test-enable net gets a buf_4 tree by location, at most twelve
loads a buffer, so that no leaf of the ``scan_en`` tree drives the clones
of a whole slot (design review X9). The equivalence check proves clock
gates as enables and accepts cloned cells.

The leaf sizes follow the clock pin slew at tt (150 ps): on the placement
estimate an sdlclkp_4 clone reads 0.11 ns on five registers and 0.19 ns on
twelve, and a clkbuf_8 leaf 0.13 ns on sixteen with up to 0.18 ns at its
far pins (record of runs 019 to 021).

The trees run on met3 and met4, which the SRAMs block, so a tree wire
whose two L-shaped paths both cross an SRAM is routed round it, and the
placement estimate, on which the skew is balanced, does not see the detour.
In run 025, 33 node-to-load wires crossed an SRAM; the worst was routed 3.4
times as long as estimated, and the compare registers behind such wires
came up to 1.14 ns later at ss than at the tree stage, so that clk_cmp
spread over 1.73 ns routed against 0.68 ns at the tree stage (record of
runs 027 and 028). From run 027 each node of the binary tree splits its
loads by halving them across the longer side, unless a cut between 35% and
65% of them, across either axis, makes the larger group's wire length round
the SRAMs 10% shorter. A length round the SRAMs is the better of the two
L-shaped paths plus twice the way to the nearer edge of each SRAM (with a
15 um margin) that the path crosses. Each node sits, on a grid over its
loads and clear of the SRAMs and their margin, where its longest such wire
is shortest, and the trunk takes the shortest path along the entry's row,
a column, a row and the root's column round the SRAMs.

After the tree is built, its skew is balanced on the placement estimate at
ss: the latest leaf of each tree is the target. First each bottom node of
the binary tree, which drives the branches of one region, then each
branch, is given the next smaller drive if its latest leaf is early
against the target by more than that step adds and it drives few enough
loads; a step that overshoots the target is taken back. A node steps only
to clkinv_8. The leaves keep their drive: stepping them down (run 018, 653
clones to sdlclkp_1) took the slew at the register clock pins to 358 ps at
tt.

The entry and trunk took about 1.6 ns for clk_cmp with the five-stage
trunk of runs 016 to 025, and take 1.3 to 1.5 ns with the three-stage trunk
round the SRAMs from run 027 (early and late arrivals at the root's input on
run 027's extracted layout at ss). The tree levels, branch and leaf thus
have about 2.0 ns of the 3.5 ns insertion limit, and they need about 2.6
to 3.1 ns. With the placement estimate on run 018's
placement the compare registers were clocked 4.28 to 5.12 ns after the
port (skew 0.84 ns) and the fabric registers 2.96 to 3.29 ns (0.33 ns)
after balancing (run 019's tree stage); the bottom nodes of the compare
tree had reached their branches between 3.54 and 4.01 ns before it. The
run 016 structure, with one gate per register group followed by a buffer
and a second branch level, gave 4.43 to 6.10 ns and 2.85 to 3.99 ns. The
switch's own registers on clk_pll and clk_osc are left to the tree
builder. The routed and extracted figures stand in the README's table of
targets.

RTL freeze
----------

The RTL is frozen at the state of the commit that last changed ``rtl/``, with
``FIFO_DEPTH`` 16 and the outline above. A later change to the RTL needs a
reason from a report, a review or a failing test, given in its commit.

Changes after the freeze, each with its reason in its commit: the codeword
queue's write stage and the stream end one cycle later (run 021's sign-off,
fast-mode setup on the queue's row gate enables), the program FIFO's write
stage (run 022's tree stage, the FIFO's slot gate enables), the codeword
queue's room register and the pattern queue's ring (run 024's global
route, the take into the pattern queue). They add registers, and the
outline, which follows the synthesized area, is 5.98 um wider (Cell count
and FIFO depth). Simulation against this specification, the interface and
the integration notes then led to five more (design review T1, T2 and T4
to T6): the held log address, ``seq_ready`` held until the first beat's
word, mask and entry are at the compare stage, the stream dropped at a
normal end, a live EXPECT line held for a cycle behind a dropped one, and
the program FIFO's head tags and the AXI write data taken only from full
entries. Synthesis then gives 36,213 cells and 397,962 um2, and the outline
stays as it was. The table above stays as it was at the freeze.
