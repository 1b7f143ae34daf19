siena-bcjr specification
========================

siena-bcjr is the soft-output detector of the broadband satellite downlink
demodulator. It takes unwhitened matched-filter samples of a
faster-than-Nyquist QPSK carrier at 0.8 symbol spacing, one real dimension
at a time, and returns extrinsic LLRs to the LDPC decoder, with which it
shares a turbo loop of up to four passes. Six copies of one partition
(``bcjr_part``) each run a sliding-window max-log BCJR over a 16-state
reduced trellis. The top level (``bcjr_top``) cuts the sample stream into
windows, deals them to the partitions in turn and puts the LLRs back in
order. The block is built in ASAP7 at 900 MHz.

What is seen at the ports and registers is given in the interface
specification (siena-bcjr interface, all sections). This document gives
the algorithm, the schedule and the implementation plan.

Throughput
----------

Each partition completes one trellis step per core cycle, so the block
does six steps per cycle, 5.4 G steps/s at 900 MHz. Four turbo passes over
a 600 Mbaud QPSK carrier need 4 x 2 x 600 M = 4.8 G steps/s, which leaves
12.5% of margin. The sample port carries eight samples a beat, so it needs
0.75 beats per cycle at full load, and the LLR port the same.

The throughput figure is the number of LLRs delivered per 1,000 core
cycles over the steady part of the sustained workload: after the pipeline
has filled and before the source stops, over at least 10,000 cycles. The
goal is at least 5,940, which is six per cycle less 1% for the edges of the
count. A schedule that loses one cycle in each 64-cycle slot would give
5,908 and miss it.

Algorithm
---------

Trellis
~~~~~~~

The symbols are ``x[k]`` in {+1, -1}, coded as a bit ``u = 0`` for +1 and
``u = 1`` for -1. The parameter ``STATES`` sizes the design, and the memory
is ``M = log2(STATES)``. It is 16 (``M = 4``), as planned (section Size
gives the trial synthesis). The RTL and the model also work at 8 states
(``M = 3``, tap ``g[4]`` unused), and never at more than 16.

The state before step ``k`` holds the last ``M`` symbols. Bit ``i`` of the state number ``s`` is the bit of ``x[k-1-i]``, so
bit 0 is the newest symbol.

Step ``k`` with input bit ``u`` goes from ``s`` to
``next(s, u) = ((s << 1) | u) mod STATES``. The two predecessors of a
state ``t`` are ``t >> 1`` and ``(t >> 1) + STATES/2``, and both reach it
with ``u = t & 1``. Pairs of states ``2j`` and ``2j+1`` therefore share the
predecessors ``j`` and ``j + STATES/2``, which is the radix-2 butterfly
with perfect-shuffle wiring.

Branch metric
~~~~~~~~~~~~~

With the Ungerboeck observation model the branch metric of the transition
from ``s`` with input ``x[k]`` is

::

    gamma(s, u) = x[k] * A(s)
    A(s)        = sat127( floor(c * (y[k] - isi(s)) / 16) + La[k] )
    isi(s)      = sum over l = 1..M of g[l] * x_l(s)

where ``x_l(s)`` is +1 when bit ``l-1`` of ``s`` is 0 and -1 when it is 1,
and ``sat127`` limits a value to the range -127 to +127. The constant
``g[0]`` term is dropped because ``x[k]`` squared is 1. Each step therefore
has ``STATES`` distinct magnitudes ``A(s)``, and a branch with ``u = 1``
takes ``-A(s)``.

The metric unit is half an LLR unit. In these units the prior enters as
``La`` itself (``La/2`` in LLR units) and the channel term as
``c * (y - isi) / 16``. The scale is ``c = 2 g0 / sigma^2``, where ``g0`` is
the matched filter's centre tap and ``sigma^2`` the noise variance, both in
sample LSBs, held with four fractional bits. At low SNR ``c`` is small and
the prior weighs more.

.. list-table:: Number formats
   :header-rows: 1

   * - quantity
     - format
     - range
   * - sample ``y``
     - 8-bit two's complement, sample LSB
     - -128 to 127
   * - prior ``La``
     - 6-bit two's complement, LLR units
     - -32 to 31
   * - taps ``g[1]`` to ``g[4]``
     - 8-bit two's complement, sample LSB
     - -128 to 127
   * - channel scale ``c``
     - 8-bit unsigned, four fractional bits
     - 0 to 15.9375
   * - ``c * (y - isi)``
     - 19-bit two's complement before the shift
     - ``|y - isi| <= 640``, product within 163,200
   * - branch magnitude ``A``
     - 8-bit two's complement, clipped
     - -127 to 127
   * - state metric
     - 12-bit, modulo 4096
     - spread at most 1,016
   * - LLR out
     - 8-bit two's complement, LLR units
     - -127 to 127

``floor`` is an arithmetic right shift by four. The product is formed
exactly and shifted once, so ``c * y`` and ``c * isi(s)`` may be computed
apart and subtracted before the shift.

Branch-metric clip and metric width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

State metrics are kept modulo 4096 with no normalization step. A modulo
comparison gives the right answer while the two values compared differ by
less than 2,048.

The branch metrics of a step lie between ``-G`` and ``+G``, with ``G = 127``,
so their range is ``R = 2G = 254``. Every state is reached from every state
in ``M`` steps, so after the first ``M`` steps of a recursion the spread of
the state metrics (largest less smallest) is at most ``M * R``. Starting
from equal metrics the spread after ``n < M`` steps is at most ``n * R``.
The spread is at most 762 with ``M = 3`` and 1,016 with ``M = 4``. The
bounds below are worked for ``M = 4``, so they hold at both sizes.

An add-compare-select compares two candidates ``m(p0) + gamma0`` and
``m(p1) + gamma1``, which differ by at most the spread plus ``R``, that is
``(M + 1) * R = 1,270`` for ``M = 4``. This is below 2,048, so a 12-bit
modulo metric holds, with a factor of 1.6 to spare. A clip of ``G = 204``
would be the largest that the 12-bit metric allows. The clip of 127 keeps
the branch magnitude in eight bits.

The LLR unit adds a forward metric, a branch metric and a backward metric,
whose sum can spread over 2,286, more than a modulo compare allows. It
first takes each forward and backward metric relative to that of state 0
(``m(s) - m(0)``, read as a 12-bit signed number, exact because the spread
is below 2,048), so its sums are plain integers within 2 x 1,016 + 127 =
2,159, which fit in 13 bits.

The reference model checks the spread bound at every step of every
recursion and stops with an error if it is broken.

Forward and backward recursions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a window of 64 steps numbered 0 to 63:

::

    alpha[0](s)   = 0 for every s
    alpha[k+1](t) = max over p in pred(t) of alpha[k](p) + gamma[k](p, t & 1)
    beta[64](s)   = the warm-up result, or 0 for every s (see below)
    beta[k](s)    = max over u of beta[k+1](next(s, u)) + gamma[k](s, u)

``max`` is the modulo maximum: candidate ``a`` is taken over ``b`` when
``(a - b) mod 4096`` is below 2,048. Which of two equal candidates is taken
does not change the result.

The forward recursion starts every window from equal metrics, because the
end of the previous window is computed at the same time on another
partition. The backward recursion of a window starts from the warm-up
result: a backward recursion over the first 32 steps of the next window,
from ``beta(s) = 0`` at its step 32, down to its step 0, whose metrics are
``beta[64]`` of the window. The warm-up uses the next window's samples,
priors and configuration set. At the last window of a frame there is no
warm-up and ``beta[64](s) = 0``.

LLR
~~~

For step ``k`` of a window:

::

    a(s)   = alpha[k](s) - alpha[k](0)       as 12-bit signed
    b(s)   = beta[k+1](s) - beta[k+1](0)     as 12-bit signed
    M0     = max over s of a(s) + A(s) + b(next(s, 0))
    M1     = max over s of a(s) - A(s) + b(next(s, 1))
    L      = M0 - M1                          (half LLR units)
    E[k]   = sat127( floor(L / 2) - La[k] )  (LLR units)

``E`` is the extrinsic LLR. A positive value favours ``x = +1``.

Windows and frames
~~~~~~~~~~~~~~~~~~

The stream is cut into windows of 64 steps (eight beats). A frame is a
whole number of windows, from one upwards, and is marked by tags on its
first and last beats. The reference model (``model/bcjr_model.py``)
computes the LLRs of a frame from its samples, priors and configuration
alone, window by window, exactly as above, so the first few LLRs of each
window carry the small loss of the equal-metric start.

Partition schedule
------------------

The stream's windows are numbered from 0 after a core reset. Window ``w``
belongs to partition ``w mod 6``. Partition ``p`` also gets the first four
beats (32 samples) of window ``w+1`` for the warm-up of window ``w``, so the
top sends each window to its own partition and its first half to the
previous partition, ``(w-1) mod 6``. The first window of a frame sends no
warm-up beats, because the previous window ended the previous frame.

A partition works in slots of 64 cycles. In its slot ``n`` with current
window ``W``:

.. list-table::
   :header-rows: 1

   * - unit
     - works on
     - result
   * - forward ACS array
     - ``W``, steps 0 to 63
     - alpha of each step into the forward metric store, bank ``n mod 2``
   * - warm-up ACS array
     - first 32 steps of the window after ``W`` on the stream (dealt to
       the next partition), in reverse, from equal metrics; idle if ``W``
       ends its frame
     - ``beta[64]`` of ``W``, used in slot ``n+1``
   * - backward ACS array and LLR unit
     - the window of slot ``n-1``, steps 63 to 0
     - beta of each step, and LLRs in reverse step order into reorder bank
       ``n mod 2``

A slot starts when its inputs are present and the reorder bank that it
writes is empty. The decision is taken at a slot boundary only:

1. If a backward pass is pending and the next window is complete (all
   eight beats written, and its four warm-up beats too unless it ends its
   frame), a full slot starts.
2. Otherwise, if a backward pass is pending and a frame-end marker has
   arrived after that window's beats, a backward-only slot starts. Without
   it the last windows of a frame would wait for the next frame, which the
   turbo loop cannot send until it has their LLRs.
3. Otherwise, if no backward pass is pending and the next window is
   complete, a forward-only slot starts.

A full slot may hold windows of two frames, and each recursion uses the
configuration set of its own window. Backpressure stops a partition at slot
boundaries only.

The time from a frame's last sample beat to its last LLR beat follows from
this schedule. With ``llr_ready`` high, the last window's beats are in its
partition's sample buffer 4 cycles after the last beat is accepted (port,
spine and input registers, then the two half-beat writes), after up to 7
more cycles in the input queue. The slot-start register adds one cycle, and
the window waits up to 63 cycles for a slot boundary. Its forward slot takes
64 cycles, and the backward-only slot that the frame-end marker starts then
brings the last beat out 87 cycles later: 67 cycles of sample reads and
backward steps, 7 of branch metric and LLR pipeline, one reorder write, 9
for eight beats on four collector credits, and 3 through the collector
queue and the output register. That is 156 + q + w cycles, with q the queue
wait and w the boundary wait, at most 226. A one-window frame into an idle
block takes 156 cycles, and eight beats sent back to back 163.

A frame that finds the block busy waits for the older windows that the
partitions still hold, and their number is bounded. Let ``W`` be the
frame's last window and ``p`` its partition, with cycles counted from the
edge that accepts the frame's last beat and ``llr_ready`` high from then on.
The port strip holds at most two beats, so at least six beats of ``W`` have
been dealt. Partition ``p`` has only eight input credits, so its window
before ``W`` (``W-6``) has been written into an area, and the three areas
hold at most ``W-18``, ``W-12`` and ``W-6``. That leaves ``p`` four backward
passes, for ``W-18``, ``W-12``, ``W-6`` and ``W``. ``W-18`` has already been
forwarded. A frame end can put a forward-only slot in front of it, after a
backward-only slot for ``W-24``, but only if ``W-18`` was not ready when that
slot started. The beats from ``W-18``'s warm-up to ``W`` take the port at
least 138 cycles, so both slots have ended by the frame's last beat. The
same count in each other partition, whose newest window must also take its
four warm-up beats, shows that the partition of ``W-1`` has started the
backward pass of ``W-19``. Its reorder banks therefore no longer
hold ``W-31``, so the collector has taken at least four beats of ``W-31``.

The first of the four slots waits for the reorder bank that its parity
picks. That bank holds ``W-30``, or ``W-24`` if ``p`` ran the backward-only
and forward-only slots above, and the second case is the longer wait. The
collector takes the last four beats of ``W-31`` in 4 cycles and each of
``W-30`` to ``W-25`` in 9 (four beats from its queue, then four on the
credit loop), and the last beat of ``W-24`` leaves its bank 3 cycles after
the collector takes its fourth beat, 65 cycles after the frame's last
beat. The slot starts one cycle later and the next three follow at once,
so the backward pass of ``W`` starts at 66 + 3 x 64 = 258 and its last LLR
beat leaves 87 cycles later, at 345. No later slot waits for a bank,
because each bank has been read out before ``p`` comes back to it. The
other partitions have one backward pass fewer, so they deliver ``W-5`` to
``W-1`` before ``W``. The bound is therefore 345 cycles for any frame, and a
commit does not add to it. The frame's first beat has left the distributor
before its last beat can be accepted, and loading a set stops no partition.

Read schedule
~~~~~~~~~~~~~

The sample buffer (one 64 x 64 1R1W memory) holds three window areas of 16
words and two warm-up areas of 8 words. A word holds four samples, each as
a 16-bit lane of the beat (sample, prior, two tag bits). The single read
port is shared by a fixed rotation of four cycles: forward, backward,
warm-up and a free cycle. Each recursion reads one word every four cycles
and uses one sample a cycle, 40 reads in a 64-cycle slot. A fixed rotation
needs no arbitration and keeps the three recursions in step.

Each window area holds a window from its first write until its backward
pass has read it, that is across two slots, while the third area fills.
The input side writes a window into the next area in turn, and waits if it
is still in use.

Forward metric store
~~~~~~~~~~~~~~~~~~~~

Three 128 x 64 1R1W memories side by side form one 128 x 192 memory. A word
holds the sixteen 12-bit forward metrics of one step, ``alpha[k]``, and two
banks of 64 words hold two windows. A slot's forward pass writes one bank
while its backward pass reads the other, one word a cycle. The backward
pass reads ``alpha[63]`` one cycle after the forward pass of the previous
slot wrote it, so no read meets a write of the same word.

Reorder buffer
~~~~~~~~~~~~~~

Two banks of 64 LLRs in flip-flops. A backward pass writes its LLRs in
reverse step order into one bank, and the bank is then read out as eight
beats of eight LLRs in step order, oldest step in the low byte, as the
top's collector returns credits.

Configuration sets
~~~~~~~~~~~~~~~~~~

Each partition holds two sets of taps and scale. A set is loaded in one
transfer on the ``cfg_*`` ports. Within three cycles of the load the
partition has formed ``c * isi(s)`` for every state from it, and the set
may be used from the fourth cycle. The top meets this with room to spare,
because a window reaches a branch-metric unit at least ten cycles after
its first beat left the distributor.

Every window carries a one-bit configuration generation, which the
distributor writes into its beats, and a branch-metric unit uses the set
named by the generation of the window it works on.

The top holds the last committed set from the register file. The rules
are:

- A committed set is taken by the core once the register file's request
  has crossed and no first beat of a frame waits in the distributor. It
  applies to every frame whose first beat reaches the distributor
  afterwards, and ``STATUS.pending`` reads 0 from then on.
- The distributor loads it into the free set (the generation not in use by
  the newest frame) of all six partitions at once, as soon as no window of
  that generation is still outstanding (distributed and not yet fully
  collected).
- The first beat of a frame waits in the distributor while a set taken by
  the core is not yet loaded. A frame that starts after a commit therefore
  never runs on stale taps, however the frames before it are spread over
  the partitions.
- After a core reset the core asks the register file for its committed
  set, and ``smp_ready`` stays low until that set has been loaded. After a
  fabric reset the register file returns to its reset values and commits
  them, so the registers and the core always agree once the next frame
  starts.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - contents
   * - port strip
     - south edge, below the south row
     - ``smp_*`` input register and a two-entry skid queue that falls
       through when empty; ``llr_*`` output register and queue
   * - distributor
     - spine
     - window and beat counters, one shared spine register for the beat and
       a valid, warm-up and flush flag for each partition, credit counters,
       configuration generation and loading
   * - collector
     - spine
     - a four-beat queue for each partition, credit return, window order
   * - register file
     - west end of the spine
     - AHB-Lite slave on ``clk_fabric``
   * - crossings
     - west end of the spine
     - configuration request and acknowledge, status synchronizers
   * - resets
     - west end
     - one synchronizer per clock, a registered core reset for each
       partition
   * - test clock unit
     - west end
     - shift clock counter, decodes and the clock muxes

Sample path depth
~~~~~~~~~~~~~~~~~

The path from a sample port to any partition's sample buffer is at most
five register stages: the port register (edge 1), the spine register near
the middle of the longest route (edge 2), the partition's input register
(edge 3), and the two writes of the beat's halves into the sample buffer
(edges 4 and 5). Both queues fall through when empty, so an idle path
meets this exactly. Under load a beat also waits in the queues, which is
flow control and not path depth. The longest hop, from the spine register
to the far partition's input register, is about 265 um.

Input queue depth
~~~~~~~~~~~~~~~~~

A partition takes 12 beats in a slot (8 of its window, 4 of warm-up) and
writes half a beat a cycle. The distributor may send a partition a beat
only while it holds a credit for it. The credit loop is six cycles: spine
register, partition input register, queue write, first half written, the
credit register in the partition and the distributor's counter.

When the source sends a whole window at one beat a cycle, ``t`` beats have
been sent after ``t`` cycles and ``(t - 6) / 2`` credits have come back, so
after the eighth beat seven are outstanding. A depth of eight beats lets a
window through at full rate, and the queue holds 8 x 131 = 1,048 flops. The
design review (siena-bcjr design review, finding R2) quotes 4.3 steps per
cycle with four beats, 5.8 with six and 6.0 with seven or eight, and the
workload run at eight beats gives 5,997 LLRs per 1,000 cycles.

Collector credit loop
~~~~~~~~~~~~~~~~~~~~~

The collector holds four beats for each partition and returns a credit when
it takes one. Its loop (partition output register, collector queue, credit
register, partition credit register) is five cycles, so one partition can
deliver 0.8 beats a cycle, above the 0.75 that the block needs, and the
queues of the other five partitions fill while one is read.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - uncertainty (hold, setup)
     - runs in
   * - ``clk_core``
     - port
     - 1.111 ns
     - 8 ps, 30 ps
     - func, capture
   * - ``clk_fabric``
     - port, asynchronous to ``clk_core``
     - 2.0 ns
     - 8 ps, 60 ps
     - func, capture
   * - ``scan_clk``
     - test pin, 400 MHz
     - 2.5 ns
     - 8 ps, 100 ps
     - shift
   * - ``shift_clk_a``, ``_b``, ``_c``
     - decoded from ``scan_clk``
     - 5.0 ns, 1.25 ns high, rising at 0, 1.25 and 2.5 ns
     - 8 ps, 100 ps
     - shift
   * - ``clk`` (partition)
     - port
     - 1.111 ns, or 5.0 ns in shift
     - as above
     - all

Every clock is defined in every mode and stopped at the muxes by case
analysis where it does not run, so the shift clock counter is never
unclocked.

The shift clocks come from one test pin through a two-bit Johnson counter.
``qr`` takes ``!qf`` on the rising edge of ``scan_clk`` and ``qf`` takes
``qr`` on the falling edge. The decodes ``a = qr & !qf``, ``b = qr & qf``
and ``c = !qr & qf`` are 1.25 ns pulses that rise at 0, 1.25 and 2.5 ns,
and all three are low from 3.75 to 5.0 ns. Only one counter flop changes
at a time, so the decodes cannot glitch. The counter is held clear while
``scan_en`` is low, so the first rising edge of ``scan_clk`` after
``scan_en`` rises starts group A's pulse, and ``scan_en`` always switches
while every shift clock is low. The generated clocks are defined on the
decode gates.

Each clock root (one for each partition, three in the top and the register
file's) passes a mux selected by ``test_mode & scan_en``. The tester
switches ``scan_en`` only while both inputs of every mux are low.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_fabric``
   * - shift
     - 1
     - 1
     - the three shift clocks
   * - capture
     - 1
     - 0
     - ``clk_core`` and ``clk_fabric``, as in func

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - shift group
     - clock
     - contents
   * - A
     - ``shift_clk_a``
     - partitions 0 and 3, register file, crossings, resets
   * - B
     - ``shift_clk_b``
     - partitions 1 and 4, port strip input, distributor
   * - C
     - ``shift_clk_c``
     - partitions 2 and 5, collector, port strip output

Chains are placement-ordered, at most 800 flops, and within 10% of each
other across the whole block. No chain crosses a group, so no chain
crossing becomes a hold path. Partition chains end on partition pins and
join the top's scan ports through buffers, in release 2.2 eight of them
through two top flops of the same group as well (below). In shift the SRAM
enables are held off and every clock gate is forced on by ``scan_en``. ASAP7 scan
flops have no asynchronous reset, so the RTL uses synchronous resets
except in the reset synchronizers. The non-scan flops are the shift clock
counter and the reset synchronizers, which test mode bypasses from the
reset pins.

The chain count follows from the smallest group of top flops. At
placement the top holds 200 scan flops in group A, 574 in B and 1,944 in
C, and a partition 5,462. A chain of group A cannot be longer than 200, so
every chain must be at most 1.1 x 200. That gives one chain in group A,
three in B (191 and 192 flops), ten in C (194 and 195) and 27 in each
partition (202 and 203), 176 chains from 191 to 203 flops. The partition
can grow by 3.3% before it needs a 28th chain. Release 2.1 adds nine
register file flops to chain 162 (209 flops, 9.4% above the shortest), so
release 2.2's sixteen new flops of the ``FRAMES`` filter cannot join it.
Each bit's two flops end one chain of partition 0 or 3, also group A,
between the partition's ``scan_out`` pin and the top's port
(``frames_stable`` first, then ``frames_last``), so eight of those chains
hold 204 or 205 flops. The scan ports are
therefore 27 wide at the partition and 176 at the top: partition ``p``
takes top bits ``27p`` to ``27p+26``, and the top's own chains bits 162
(A), 163 to 165 (B) and 166 to 175 (C).

Whole groups, partitions included, hold 11,124 (A), 11,498 (B) and 12,868
(C) flops. Group C is 16% above A because the collector's queues sit in
it.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` assert asynchronously and are released
through a two-flop synchronizer on their own clock. Logic behind them is
reset synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
     - minimum length
   * - ``rst_core_n`` alone
     - port strip, distributor, collector, every partition, the core side
       of the configuration crossing; data in flight is dropped
     - register file and its committed set; the core asks for that set
       again after the reset
     - 16 ``clk_core`` cycles
   * - ``rst_fabric_n`` alone
     - register file to its reset values, fabric side of the crossing; an
       automatic commit of the reset values follows
     - the core and its traffic; the committed data held for the crossing
       (no reset), so a capture in flight reads a whole set; the status
       synchronizers and filters (no reset), which hold the core's state
       when the reset ends
     - 16 ``clk_fabric`` cycles
   * - both
     - everything
     -
     - the longer of the two

The core reset's length covers its synchronizer (asserts at once), the
registered fan-out to the partitions (two stages), and the partition's own
pipelines, which clear at the first edge. The fabric reset's length covers
the configuration handshake: the request falls at the first fabric edge,
takes three core cycles to be seen, and any capture and acknowledge already
under way completes and returns in under six more fabric cycles. Both
clocks must run during a reset, which also refills the status
synchronizers and filters from the core within five fabric cycles.

While the core is in reset ``smp_ready`` and ``llr_valid`` are low, gated
by the synchronizer's output so that they fall as soon as the pin asserts.
While the fabric side is in reset every AHB transfer addressed to the block
gets the two-cycle ERROR response. A small response stage without reset
does this. It is a two-flop pipeline of the bus inputs, in which the first
flop holds ``ahb_hreadyout`` low for the first cycle of the response and
the second holds ``ahb_hresp`` high for the second. The stage can hold any
value after power-up or shift. With no transfer addressed to the block the
first flop loads 0 at the first rising edge of ``clk_fabric`` and passes it
to the second at the next edge, so ``ahb_hreadyout`` is 1 from the first
edge and ``ahb_hresp`` is 0 from the second, whatever either reset does. A
transfer may start at the second edge.

Floorplan
---------

The partition is a rectangle about twice as wide as it is tall, sized for
52% utilization from the scan-substituted netlist with taps. In its own
frame the four SRAMs stand along the south long edge, flush with the core
edge, in R0 or MY only, because their pins lie on one side edge on M4. Each
macro's pin side faces logic. The partition pins are on the north long edge
and signals route on M1 to M6.

The top is a rectangle with the partitions in two rows of three. The south
row is placed R0 and the north row MX, so every partition's pins face the
central channel. The spine runs east to west in that channel and holds the
distributor, the collector and the buffers of the long routes. The register
file, crossings, resets and test clock unit sit at the spine's west end next
to their pins. The port strip runs along the south edge under the south
row. Plain channels between partitions in a row are at most 12 um. Sample
and LLR beats cross the south row over the partitions on M7. Top signals
route on M1 to M7, with M8 and M9 for power only.

::

    +----------------------------------------------------+
    |  P3 (MX)   | ch |  P4 (MX)   | ch |  P5 (MX)       |  SRAMs on the north edge
    |============ spine: distributor, collector =========|  pins face the spine
    |  P0 (R0)   | ch |  P1 (R0)   | ch |  P2 (R0)       |  SRAMs on the south edge
    |---------------- port strip ------------------------|
    +----------------------------------------------------+
      west: AHB, clocks, resets, test      south: smp_*, llr_*

The core clock enters on the west edge, runs along the spine, and reaches
each partition's ``clk`` pin at the middle of its spine edge. The top's
tree is balanced against the insertion delay that each partition's timing
view states. The balance delays the early roots ahead of their muxes'
functional inputs, so in shift, where the clock enters each mux on its
other input, the roots of one group come apart again. A partition's root
carries the partition's insertion delay (about 250 ps at SS) and the top's
own roots and the register file's do not. The clock tree stage therefore
also delays the early roots of each shift group at the mux's shift input
until every root meets the group's latest within 10 ps at SS, with
repeaters every 80 um on long shift clock nets. Scan links between roots
of one group are then ordinary hold paths.

The port strip lies under the south row, where the tree builder can only
reach it through a plain channel or the edge of a partition, since the
global router never crosses a partition, not even on M7. Left to itself it
drove the strip's leaf buffers from a spine buffer over some 90 um, and
the routed strip was clocked 100 ps after the mean of the core registers,
which broke the port register skew and the port inputs' hold. The clock
tree stage gives the strip a feed of its own from its root mux: a BUFx24
in the spine above the nearer edge of the partition over the strip, one
wire down that edge and along the strip, and a BUFx24 among the strip's
leaf buffers. With the feed there the stage's estimate follows the route
that the wire will take. Delay at the feed's input brings the strip's mean
arrival to within 30 ps before the core mean. The same stage removes a
copy of a decode gate that placement may make (it would carry no generated
clock) and places each root mux's select inverter beside its mux.

The top is closed by an ECO on its routed database, one sign-off mode a
session (func, capture, shift), on extracted parasitics: the mode's
constraints are read, slew and hold are repaired with 10 ps of hold
margin, setup as well outside shift with 25 ps of margin, and the changed
cells are legalized with the others held in place. The func session first
trims the strip feed's delay so that the strip's mean clock arrival is
within 15 ps of the core mean on the extracted wires. Each session's hold
repair counts the inputs into top registers from the earlier of the top's
mean clock arrival and that of the partitions' flops, with 20 ps more
margin: the sample inputs in func, and the AHB, sample and top scan inputs
in shift. Flat timing counts every partition flop in the mean, and a
shift group's partitions run up to 50 ps ahead of its top registers.
``llr_ready`` is left at the common margin, since its setup into the
output registers is the tightest path at SS. The capture session repairs
the test mode reset bypass to ``llr_valid`` and ``smp_ready`` against a
bound 40 ps tighter than the constraints'.

The database is then routed again as a whole, with the constraints read
so that the clock tree keeps to M4 and above. Between global and detailed
routing, slew and capacitance are repaired on the global routes'
parasitics with 25% of margin and no net longer than 150 um unbuffered,
and the changed nets are routed again. A long net from the port strip to
the spine runs round a partition, up to 2.3 times its straight length, so
a repair on estimated wires leaves it too weak.

Power
-----

Bumps sit at a 50 um pitch over the whole block, VDD and VSS in a
checkerboard, on M9, so each rail has one bump per 5,000 um2. Each bump
feeds the grid over its pad footprint. The top has an M8 and M9 mesh over
the whole die and drops vias through M7 onto the partitions' M6 supply pins
and onto its own M5 and M6 straps. A partition has M1 rails, M5 and M6
straps, an M5 grid over each SRAM's M4 pins, and its supply pins on M6.

The drop limit is 3% per rail at 1.25 times the full-load power of
four-pass traffic at low SNR. A static drop scales with the current, so the
limit at the measured workload power is 3% / 1.25 = 2.4%. It is shared as
2.0% for the top grid and 0.4% inside a partition, whose short straps are
fed from pins across its whole area. The SRAMs count 1.2 mW for each
128 x 64 and 0.8 mW for each 64 x 64. Shift, with half the flops toggling
on the 200 MHz shift clocks, is held to the same factor and the same
split. The warm-up array is clock-gated in its idle half-slot.

Each partition draws 44.9 mW at the workload on 14,030 um2, 3.2 W/mm2, so a
bump over a partition feeds about 23 mA on each rail. The M8 and M9 straps
are 2 um wide, the widest that the rules allow, every 6 um for each net,
with the 1 um spacing that straps this wide need. That is 1.2 ohm a square
in each direction, and a bump feeding a 40 um cell over its 16 um pad
drops about 23 mA x 1.2 / (2 pi) x (ln(40 / 8) - 1/2) = 4.9 mV, 0.7% of
the supply. The M7 straps, 0.544 um every 10.24 um, meet each partition's
M6 pins at about 250 crossings for each net.

A partition's current enters the top's grid at every via onto its pins,
since its cells tap its straps evenly. The sign-off command's solver takes
a hardened block's current at the centre of each of its pin shapes, so the
partition's abstract draws each M6 supply strap as abutting pieces, one for
each V5 landing of the partition's M5 straps on it. With each strap drawn
whole, the solver put a partition's whole current on the middle column of
its straps, and read 3.63% at the top in release 1.0. The project's own
drop check spreads each partition's current over sinks on the via
landings of its pins and judges the top's drop in shift.

Timing plan
-----------

Setup is closed at SS (0.63 V, 100 C) with 5% OCV derates and the setup
uncertainty, hold at SS and FF, and power and drop at TT. The SRAM views
are typical only, so they get a 10% derate, and every figure that rests on
them is an estimate.

The ACS loop is the critical path: metric register, 12-bit add, 12-bit
modulo compare, select, back to the register, in one cycle. Of the
1,111 ps period, the setup uncertainty takes 30 ps and the 5% late derate
about 50 ps, which leaves about 1,030 ps for clock-to-output, logic and
setup. Each array is placed compactly so that its shuffle wiring stays
short. SLVT is capped at 28% of the cells at each level. The three ACS
arrays alone are about 30% of all cells, so only the cells of the loop's
critical paths get SLVT, and SLVT is never first in the flow's Vt list
(the first one named also sets the flops and clock buffers).

Size
----

The plan estimated 22,000 cells for a partition and 14,000 for the top,
with the state count as the main lever. Trial synthesis (the flow's Yosys
script, ASAP7 SS libraries, before scan substitution) gave:

.. list-table::
   :header-rows: 1

   * - level
     - ``STATES``
     - cells
     - flops
     - cell area
   * - partition
     - 16
     - 40,113
     - 5,462
     - 6,346 um2 with SRAMs
   * - partition
     - 8
     - 27,364
     - 4,187
     - 4,385 um2 with SRAMs
   * - top
     -
     - 11,925
     -
     -

The sign-off configuration plans 44,000 cells for a partition and 28,000
for the top, twice the plan's estimates, which allows for ASAP7's small
cells. At 16 states the partition comes to 40,113 cells, within that
planned size, so ``STATES`` stays at the planned 16. At 8 states the
partition would come nearer the plan's 22,000, but the forward metric store
of three 128 x 64 memories is laid out for sixteen 12-bit metrics a step,
and eight would leave one of its memories without a use. Throughput per
cycle does not depend on the state count. The block holds about 252,000
cells and 24 SRAMs.

RTL freeze
----------

The RTL is frozen from the first full pass of both levels to GDS (runs
part-route-05 and top-route-02). From here on an RTL change needs a reason
from a report, a review or a failing test, and is recorded with it. The
outlines that the frozen RTL gives at 52% partition utilization are:

.. list-table::
   :header-rows: 1

   * - level
     - die width
     - die height
     - die area
   * - partition
     - 165.456 um
     - 84.780 um
     - 14,027 um2
   * - top
     - 522.288 um
     - 213.840 um
     - 111,686 um2

The top's height follows from the partitions, the port strip (6.48 um)
and the spine (33.48 um), which is sized by the 730 wires that cross its
west end, the 352 scan wires among them.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - module
     - change
     - reason
   * - ``bcjr_top``
     - the partitions' error outputs drive ``STATUS.overflow``
     - sign-off's structure check found them unread
   * - ``bcjr_distributor``
     - flips of ``error_toggle`` are kept three core cycles apart, and a
       tag error that comes sooner is merged into the next flip
     - two misplaced tags on consecutive core cycles flipped the toggle
       twice inside one fabric period, and ``STATUS.format_error`` stayed
       clear (``make check-format-error``)
   * - ``bcjr_regfile``
     - the automatic commit after a fabric reset copies the held set only
       once the reset is released
     - the reset dropped the request before the core acknowledged it and
       reloaded the held set two fabric edges later, while a capture put
       off by a waiting first beat could still take it, so the core got a
       mixed set (``make check-commit-reset``)

1,000 MHz grade
---------------

The 1,000 MHz grade is the block of release 1.2 (the frozen RTL with ECO
1's register decode) implemented with the core clock at 1.000 ns. Each
partition still completes one trellis step per cycle, so the grade does
6.0 G steps/s. That covers four passes over a 667 Mbaud carrier with the
same 12.5% of margin as the 900 MHz block. The grade is a drop-in for the
chip: the top keeps its outline, its pins and their order, its bumps and
its port budgets, so its abstract is the released one.

The grade is built by ``make g1000-TARGET`` in its own folder
(``build/g1000``) and signed off with the configurations
``bcjr_part_1000`` and ``bcjr_top_1000``. The modules keep their names,
and the released builds stay as they are.

.. list-table:: What the grade keeps and changes
   :header-rows: 1

   * - item
     - release 1.2, 900 MHz
     - 1,000 MHz grade
   * - ``clk_core`` and the partition's ``clk`` in func and capture
     - 1.111 ns
     - 1.000 ns, uncertainty 30 ps setup and 8 ps hold as before
   * - ``clk_fabric``, ``scan_clk``, shift clocks
     - 2.0, 2.5 and 5.0 ns
     - unchanged
   * - top port budgets
     - sample input 450 ps, LLR output 500 ps, AHB-Lite input 1,100 ps
       and output 1,000 ps, scan ports 2,000 ps in shift
     - unchanged, as absolute delays
   * - partition port budgets
     - input 355 ps, output 285 ps, scan ports 355 ps (2,500 ps in shift)
     - unchanged, as absolute delays
   * - ``set_max_delay`` bound
     - 1.0 ns
     - unchanged
   * - outline
     - 165.456 x 84.780 um (partition), 522.288 x 213.840 um (top)
     - the same rectangles, held as goals on width and height
   * - pins, pin order, bumps
     - as released
     - unchanged
   * - partition utilization
     - 52% on the core of 161.136 x 80.460 um
     - the same, within half a point
   * - corners, OCV, SLVT cap, hold buffers, scan rules
     - SS and FF, 5%, 28% of cells at each level, under 8% of cell area
     - unchanged
   * - SRAM power
     - 1.2 mW (128 x 64), 0.8 mW (64 x 64)
     - 1.334 and 0.889 mW
   * - drop limits, functional and shift
     - 0.4% partition, 2.0% top
     - unchanged, at the grade's power
   * - throughput
     - at least 5,940 LLRs per 1,000 core cycles
     - at least 5,940 per 1,000 cycles and 5,940 steps per us

The SRAM figures of the requirements are access power at 1.111 ns. Access
power scales with the clock, so the grade counts them by 1.111 / 1.000.
The throughput goal per cycle is the released one, and at 1.000 ns it
also gives 5,940 steps per microsecond.

The ``set_max_delay`` bound stays at 1.0 ns because the crossings that it
bounds do not scale with the core clock. The configuration set is sampled
at least two core cycles after its request, 2.0 ns at the grade's clock,
and the error toggles are 3.0 ns apart against the 2.0 ns fabric clock.
The reset pins' bypass in capture and the idle scan ports share the bound
and are not clocked paths either.

Timing budget
~~~~~~~~~~~~~

The budget comes from release 1.1's routed partition and top, whose
timing release 1.2 keeps. Each level was timed at SS as the final stage
loads it, with its extracted parasitics and the kit's SS views (the top
with the partition's SS timing view), once with the released constraints
and once with the grade's, in func and in capture. Paths between core
registers lose the full 111 ps. So do the port paths, because a port
budget is a fixed delay after the clock edge while the capturing edge
moves with the period. Paths under the 1.0 ns bound and paths on the
fabric clock do not move.

.. list-table:: Worst setup slack at SS on release 1.1's databases
   :header-rows: 1

   * - level
     - path class
     - 1.111 ns
     - 1.000 ns
     - failing endpoints
     - means
   * - partition
     - forward branch metric
     - +45.3 ps
     - -65.7 ps
     - 64
     - Vt swaps
   * - partition
     - backward branch metric
     - +81.4 ps
     - -29.6 ps
     - 22
     - Vt swaps
   * - partition
     - warm-up branch metric
     - +55.4 ps
     - -55.6 ps
     - 46
     - Vt swaps
   * - partition
     - forward, backward and warm-up ACS loops
     - +224.1, +234.8 and +280.8 ps
     - +113.1, +123.8 and +169.8 ps
     - 0
     - none
   * - partition
     - LLR unit
     - +133.6 ps
     - +22.6 ps
     - 0
     - none
   * - partition
     - SRAM paths (metric store into the LLR unit)
     - +191.9 ps
     - +80.9 ps
     - 0
     - none
   * - partition
     - input and output ports
     - +522.1 and +491.4 ps
     - +411.1 and +380.4 ps
     - 0
     - none
   * - top
     - ``llr_ready`` into the enables of the output register and its
       two queue entries
     - +29.5 ps
     - -81.5 ps
     - 196
     - Vt swaps, then the port strip's enables restructured
   * - top
     - other core inputs (``smp_valid`` into the port strip)
     - +123.2 ps
     - +12.2 ps
     - 0
     - none
   * - top
     - core outputs in func (reset synchronizer to ``llr_valid`` and
       ``smp_ready``)
     - +80.1 ps
     - -30.9 ps
     - 2
     - Vt swaps
   * - top
     - core outputs in capture (``llr_data``)
     - +232.1 ps
     - +121.1 ps
     - 0
     - none
   * - top
     - spine, distributor and collector
     - +228.7 ps
     - +117.7 ps
     - 0
     - none
   * - top
     - partition to top and top to partition, through the timing view
     - +293.4 and +306.0 ps
     - +182.4 and +195.0 ps
     - 0
     - none
   * - top
     - reset bypass in capture, under the 1.0 ns bound
     - +32.3 ps
     - +32.3 ps
     - 0
     - none
   * - top
     - AHB-Lite ports on ``clk_fabric``
     - +271.2 ps
     - +271.2 ps
     - 0
     - none

The partition reads the same in func and capture. The top's capture
differs from func only at its outputs, where the test mode bypass takes
the reset synchronizer out of the paths to ``llr_valid`` and
``smp_ready``. The worst figures at 1.111 ns are those of release 1.1's
sign-off runs, +45.3 ps for the partition and +29.5 ps for the top in both
modes. Release 1.1's flat timing reads +45.3 ps inside the partitions,
+49.1 ps from inputs and +60.4 ps to outputs in func, and +32.3 ps on the
reset bypass in capture. It counts the port budgets from the mean clock
arrival over every flop of the block, partitions included, so its port
figures lie about 20 ps from the top's own. Less 111 ps they become
-65.7, -61.9 and -50.6 ps, and the bypass stays at +32.3 ps.

The means are taken in this order: Vt swaps within the SLVT cap, sizing
only where a swap cannot close a path, the ACS arrays placed tighter, and
the port strip's high-fanout enables restructured. ASAP7's R, L and SL
cells share footprints, so a swap costs no area. The ACS loops keep more
than 110 ps at 1.000 ns, so their placement is left as released. A trial
on the release databases gave every cell on a failing path its SLVT
footprint and timed the level again. The partition then closed at
+21.2 ps. At the top the two output paths closed at +41.4 ps, but
``llr_ready`` still missed by 39.7 ps at 99 endpoints. It reaches some
200 registers through three buffer stages, and the buffers and gate ahead
of that fanout are SLVT already, so sizing and the restructured enables
must close the rest. On the routed top, the ECO's functional session
splits each buffer with 32 loads or more on those paths into two, each at
the centre of half of its loads, and a Vt swap stage follows the ECO
route; no sizing was needed. ``llr_ready``'s paths then read +21.2 ps in
sign-off and +15.9 ps in flat timing (run ``g1000-top-04``).

.. list-table:: SLVT count at each level
   :header-rows: 1

   * - level
     - cells
     - SLVT in release 1.1
     - cells on failing paths, not yet SLVT
     - SLVT expected, at most
     - cap (28%)
   * - partition
     - 43,254
     - 20 (0.05%)
     - 692
     - 712 (1.6%)
     - 12,111
   * - top
     - 17,503
     - 129 (0.74%)
     - 566
     - 695 (4.0%)
     - 4,900

The expected counts are upper bounds, since a swap on a shared cell helps
several paths and not every cell of a path needs one. Cells that the
restructured enables add at the top come on top of them.

Measured: the partition has 34 SLVT cells (0.08%, run ``g1000-part-01``),
and the top 499 (2.84%, run ``g1000-top-04``), of which 239 came from the
Vt swap stage on the routed top, after the ECO's split of ``llr_ready``'s
wide enables; before that split the stage took 359 (run ``g1000-top-03``,
617 in all, 58 of them the output queue's registers).

Utilization
~~~~~~~~~~~

The partition keeps the released core of 161.136 x 80.460 um
(12,965 um2). Utilization is the flow's placed-stage figure: cells, taps
and macros over the core area, with fillers left out. Release 1.1 read
52.3% at placement and 55.5% after routing, where the clock tree, hold
buffers and repair add cells. The grade's trial synthesis at 1.000 ns gave
a netlist identical to the release's, which reads 52.6% at the floorplan.
Vt swaps leave the figure where it is. Sizing moves it by about half a
point for each 1% of added cell area. The placed partition must read 51.5
to 52.5%.

What is watched
~~~~~~~~~~~~~~~

Besides setup, these figures are watched on the grade:

- hold in shift and at FF, because faster cells shorten hold paths as well
  (release 1.1 read +3.9 ps in the partition and +6.9 ps at the top at FF,
  with hold buffers at 4.79% and 4.77% of cell area)
- the SLVT count at each level
- the partition's utilization
- the port register skew, whose limit of 5% of the period falls from
  55.6 to 50.0 ps (release 1.1 read 37.0 ps at SS)
- the top's own drop check

Power rises by about 1/0.9 with the clock, with some SLVT leakage on top.
Scaled so, sign-off's drop reads about 0.62% at the top and 0.26% in the
partition, well within their shares. Release 1.1's own vectorless
functional check at the top read 1.864% (VDD) at 900 MHz. Scaled by 1/0.9
for its switching power that is about 2.06%, over the top's 2.0%, at the
worst node in the north-west corner, 68 um from a VDD bump. The bumps
stay. Measured on release 1.1's routed top at the grade's clock and
power, the check reads 2.070% (run ``g1000-ir-01``), so the grade's top
grid is strengthened. M7 straps are already 0.544 um wide, the largest
width in M7's width table, so the grade gives each net an M7 strap every
5.12 um instead of every 10.24 um, which doubles the V6 arrays onto the
partitions. The released top routes almost no signal on M7 (16 segments
in all, two of them over a partition, along the west edge of
``u_part1``), so the extra straps cost next to no routing. On the placed
grade top the check reads 1.900%.
