Interface of cpa_slice
======================

This document specifies what is seen at the ports and in the registers of ``cpa_slice``, fully enough to verify the block from. The loop arithmetic of the correction engine and the plant that closes the loops in verification are specified in *Correction loops of cpa_slice*. The top-level parameter ``LANES`` (2) sets the number of lanes, each serving 16 carriers, so the slice serves ``16 * LANES`` carriers. A carrier has a global number ``g = 16 * lane + k``, where ``k`` is its number inside the lane.

Clock edges are numbered. An input "at edge n" is sampled by the rising edge n of its clock, and an output "at edge n" is the value that a register outside the block samples at edge n.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``host_clk``
     - in
     -
     - host link clock, 50 MHz, asynchronous to ``clk``
   * - ``host_rst_n``
     - in
     - async
     - host link reset, active low
   * - ``cnv_adc_data[15:0]``
     - in
     - clk
     - ADC sample, two's complement
   * - ``cnv_adc_valid``
     - in
     - clk
     - sample strobe, one cycle per frame
   * - ``cnv_carrier_data[15:0]``
     - out
     - clk
     - carrier DAC word, two's complement
   * - ``cnv_nuller_data[15:0]``
     - out
     - clk
     - nuller DAC word, two's complement
   * - ``cnv_dac_valid``
     - out
     - clk
     - both DAC words are new, one cycle per frame
   * - ``tu_ref_phase[15:0]``
     - in
     - clk
     - reference phase, sampled with each strobe
   * - ``tu_phase_clear``
     - in
     - clk
     - zero every phase accumulator at the next strobe
   * - ``tu_frame_mark``
     - out
     - clk
     - one-cycle pulse at every frame start
   * - ``tu_lock``
     - out
     - clk
     - the frame sequencer follows the strobe
   * - ``host_rx_data[31:0]``, ``host_rx_valid``
     - in
     - host_clk
     - request words from the host
   * - ``host_rx_ready``
     - out
     - host_clk
     - a request word is taken at an edge where valid and ready are both 1
   * - ``host_tx_data[31:0]``, ``host_tx_valid``
     - out
     - host_clk
     - response and telemetry words to the host
   * - ``host_tx_ready``
     - in
     - host_clk
     - a word is taken at an edge where valid and ready are both 1
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable, test mode (0 in functional mode)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk, host_clk
     - scan chains 0 to 6 on ``clk``, chain 7 on ``host_clk``

Before scan insertion ``scan_out`` is tied to 0 and ``scan_in`` is unread.

Frames
------

A frame is 16 cycles of ``clk``. The strobe ``cnv_adc_valid`` is 1 at one edge in each frame, and ``cnv_adc_data`` is sampled at that edge. With the strobe at edge ``e``, the frame starts at edge ``e + 1`` and contains the 16 carrier slots at edges ``e + 1`` to ``e + 16``. ``tu_ref_phase`` is sampled with the strobe and ``tu_frame_mark`` is 1 at edge ``e + 2``.

The strobe of the next frame is expected at edge ``e + 16``.

* A strobe at ``e + 16`` is on time.
* A strobe at any other edge of a running frame (early, or late after a flywheel frame has started) restarts the frame at the edge after it. The interrupted frame gives no DAC word, and ``STATUS.restart`` is set.
* If no strobe comes at ``e + 16``, the sequencer starts a flywheel frame at ``e + 17`` as though a strobe had come, with the previous sample and reference phase. The flywheel frame gives a DAC word, and ``STATUS.missed`` is set.
* ``tu_lock`` is 1 from edge ``e + 3`` of the fourth on-time strobe in a row, and 0 from edge ``e + 3`` of a restart or of a flywheel frame's start. The first strobe after a reset does not count as on time.

After a core reset the sequencer runs flywheel frames as though a strobe had come at edge ``A`` (defined below), so the first frame's slots start at ``A + 1``. These frames give no DAC words, frame marks or status bits, and the results that close in them are marked disturbed. The first strobe starts a frame without setting ``STATUS.restart``, also a strobe at edge ``A``, whose frame starts at ``A + 1`` in place of the first flywheel frame.

Lanes and DAC words
-------------------

Each lane holds, for each of its carriers, a frequency word ``F`` (32 bits), a carrier amplitude ``C = (C_I, C_Q)``, a nuller amplitude ``N = (N_I, N_Q)`` (16-bit two's complement each), and a phase accumulator ``P`` (32 bits). The carriers pass the head of the lane in a fixed ring, one per cycle. The carrier at the head at edge ``t`` is ``k = (t - A) mod 16``, where ``A`` is the first edge at which the core is out of reset (``A = r + 2`` for the first edge ``r`` at which ``rst_n`` is sampled 1). Strobes never move the ring, so every frame contains each carrier exactly once, in an order that depends only on ``A``.

At its slot at edge ``t``, carrier ``k`` uses its registers ``F``, ``C`` and ``N``, the lane's run bit, ``D``, ``w``, the frame sample and the reference phase as they stand after edge ``t``, so a write registered at edge ``t`` by the host or the engine is already seen. It uses its phase ``P`` as it stands before, and then ``P`` advances by ``F`` (modulo 2^32), or is set to 0 while the lane is stopped. The phase gives a quadrant ``q = P[31:30]`` and a table address ``a = P[29:21]``. The table word at ``a`` holds the sine in bits 31 to 16 and the cosine in bits 15 to 0, both 16-bit two's complement. With table values ``(s, c)``, the folded pair ``(cos, sin)`` is ``(c, s)``, ``(-s, c)``, ``(-c, -s)`` or ``(s, -c)`` for ``q = 0, 1, 2, 3``. The negation is exact, so a table value of -32768 folds to +32768, and the products below are exact.

The terms of a slot, with ``>>>`` an arithmetic shift of the exact product or sum (rounding toward minus infinity):

.. list-table::
   :header-rows: 1

   * - Term
     - Definition
     - Width
   * - carrier term
     - ``(C_I * cos - C_Q * sin) >>> 15``
     - 18 bits
   * - nuller term
     - ``(N_I * cos - N_Q * sin) >>> 15``
     - 18 bits
   * - demodulated I
     - ``(x * cos) >>> 8``
     - 24 bits
   * - demodulated Q
     - ``(-(x * sin)) >>> 8``
     - 24 bits

Here ``x`` is the frame's ADC sample. The carrier terms of the 16 slots of a frame are summed in each lane, the lane sums are added, and the total is saturated to 16 bits to give ``cnv_carrier_data``. The nuller word is formed in the same way. Both words appear with ``cnv_dac_valid = 1`` at edge ``e + 25`` for the frame whose strobe was at ``e``, and hold until the next DAC word. The fixed latency from strobe to DAC words is therefore 25 cycles.

The reference table holds ``s = round(32767 * sin(2 pi (a + 0.5) / 2048))`` and ``c = round(32767 * cos(2 pi (a + 0.5) / 2048))``. The host loads it, and the block works with any contents.

A phase clear (``tu_phase_clear`` at any edge) takes effect at the next strobe, or at a strobe at the same edge: every carrier uses ``P = 0`` at its slot in the frame that the strobe starts, and then advances as usual. A flywheel frame does not apply a waiting phase clear.

A lane whose ``CONTROL.run`` bit is 0 is stopped: its terms are 0, its phases and accumulators are cleared, its open windows are marked partial, it hands no results to the engine, and the host may access its table. A window after the lane starts again is not marked disturbed by a flywheel frame or a frequency write while the lane was stopped, nor by a flywheel frame or a frequency write before the stop. ``CONTROL.run`` is 0 after a core reset.

Decimation and results
----------------------

The frames are counted by a window counter ``w`` (8 bits), which advances by one at every frame start and is set to 0 at the frame start at which a write of ``DECIMATION`` is applied (also of an unchanged value), at a strobe restart and at the first strobe after a reset. With ``D = 2^DECIMATION.log2`` (16 to 256), carrier ``k`` of each running lane closes its window at its slot in a frame with ``w mod D = k * D / 16``. The demodulated I and Q of that slot start the new window, and the window sums of the carrier's slots before it are handed to the engine as the result ``(I, Q) = (sum_I >>> log2 D, sum_Q >>> log2 D)``, each wrapped to 24 bits, with:

* the carrier number,
* the reference phase of the closing frame (sampled with its strobe, kept in a flywheel frame),
* the top 16 bits of the carrier's frequency word and its nuller amplitude as they stand after the closing edge,
* flag ``partial``: the window did not span D frames since a reset, a lane start, a change of D, a phase clear or a strobe restart,
* flag ``disturbed``: a flywheel frame fell in the window, or a write of the carrier's frequency word fell in the window or in the carrier's previous window. The previous window counts too because the DAC words take 25 cycles and the converters and cables more, so the first frames after a frequency change still carry the old tone back to the ADC.

An event counts for the window that is open at the carrier's first slot after the event, or, where that slot closes a window, for the window that it closes: a frame start with a restart of ``w`` or a phase clear (partial), and a flywheel frame start or a write of the carrier's ``FREQ`` (disturbed). A result with either flag is reported in telemetry and kept out of the loops and the history. Only a window longer than D frames can exceed 24 bits, and such a window, which follows a restart of ``w``, is always partial.

A closing result enters its lane's queue at edge ``t + 1`` for a closing slot at ``t``. The engine takes results only at edges ``A + 5m``, the oldest first and lane 0 first among results of the same edge, skips the take slot that follows the last result of a pass, and discards results taken before ``A + 515``, while it clears its memories. A result that enters its queue at a take edge is taken at a later one. A discarded result ends no pass and causes no skip. *Correction loops of cpa_slice* gives the engine's timing from the take.

With three lanes, a take of a flagged result of a carrier other than 15 also takes, at the same edge, the oldest flagged result of a carrier other than 15 at the head of another lane (the lowest lane among results of the same edge), if there is one. This pair keeps three lanes ahead of recurring strobe restarts, which close partial results faster than one every five edges. The second result of a pair is reported in telemetry like any flagged result, ends no pass, causes no skip, and is discarded with the first before ``A + 515``. With two lanes the engine never takes a pair.

Each lane's queue holds four results:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``D``
     - Results dropped
     - Most results in a queue
     - Longest wait from entry to take
   * - 2
     - any
     - none, under any legal input
     - 4
     - 36 edges
   * - 3
     - any
     - none, under any legal input
     - 4
     - 43 edges

Host link
---------

Each direction of the link moves one 32-bit word at every host edge where its valid and ready are both 1. The slice offers a word on ``host_tx_data`` with ``host_tx_valid`` at 1, and once offered, the word stays, with ``host_tx_valid`` at 1 and ``host_tx_data`` unchanged, at every host edge until the host takes it. Only a host reset withdraws an offered word, since it clears ``host_tx_valid`` at once. A core reset leaves an offered word in place. The slice takes ``host_rx_data`` at every host edge where ``host_rx_valid`` and ``host_rx_ready`` are both 1, and ``host_rx_ready`` can fall at any host edge without a word having been taken. The slice takes no word at an edge where ``host_rx_valid`` is 0, so it does not depend on the host holding its word, but a host should hold it in the same way.

The link carries packets of 32-bit words in each direction. Every packet starts with a header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - sync pattern ``0xA5``
   * - 23:20
     - opcode
   * - 19:12
     - count of words that follow the header
   * - 11:0
     - word address

.. list-table::
   :header-rows: 1

   * - Opcode
     - Direction
     - Packet
   * - 1
     - to the slice
     - write: ``count`` data words to ``address`` onward, 1 to 32 words
   * - 2
     - to the slice
     - read: one word follows, whose bits 5:0 give the length, 1 to 32 words
   * - 8
     - to the host
     - response: a status word, then the read data
   * - 9
     - to the host
     - telemetry frame

Every request gets exactly one response, in request order. The response header carries the request's address and the count of words that follow it, which is 1 plus the read length for a read that is carried out, and 1 otherwise. The status word holds the number of words written or read (codes 0 and 1, otherwise 0) in bits 31:16 and a code in bits 3:0:

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - refused: a write to a read-only register, to ``N`` while the carrier's nuller loop is enabled, or to a running lane's table
   * - 2
     - unknown opcode
   * - 3
     - out of range: a word of the request lies outside one mapped region
   * - 4
     - bad length: a write of 0 or more than 32 words, or a read whose count is not 1 or whose length is 0 or more than 32
   * - 5
     - reset: the request was cut or lost by a core reset

The codes are checked in the order 2, 4, 3. A request with code 2, 3 or 4 is not carried out. Its remaining words are still taken and discarded, so the link keeps its word alignment. A request lies in one region when all its words fall in one of: the global registers ``0x000`` to ``0x00B``, the carrier registers ``0x100`` to ``0x100 + 128 * LANES - 1``, the loop state, one lane's table, or one lane's history.

A refused word is skipped and the rest of the request is carried out, and the status word then carries code 1 and the count of words not refused. A refused read word returns 0. A response is sent only when it is complete.

A word that should be a header and lacks the sync pattern is dropped, counted in ``SYNC_DROPS`` (16 bits, saturating, cleared by a core reset) and flagged in ``STATUS.sync_error``. It is counted once the accesses of every earlier request have been issued.

Register accesses are carried out one word per frame, at the frame start. The first word of a request is carried out at the first frame start after the core has received the request's header and, for a read, its length word, and each later word at a later frame start, as given below. A write is seen by every carrier slot of that frame. A read returns the value at the frame start, before the writes of that edge.

The core receives a request through a 16-word clock-crossing FIFO. Its first word is carried out at the first frame start whose strobe edge ``e`` (or flywheel edge) comes at least 120 ns after the host edge that took the request's second word (the first data word of a write, the length word of a read), and never at a frame start whose edge ``e`` comes less than 20 ns after that host edge. Each later word of the request, and the first word of a request that waits behind another, is carried out at the next frame start that comes late enough after the frame start ``s`` of the access before it. ``R`` is the access's edge at the engine's memories, given below for reads and in *Correction loops of cpa_slice*, section Host access, for writes.

.. list-table::
   :header-rows: 1

   * - Access at ``s``
     - Next word, from
     - Next request, from
   * - global register other than ``ALPHA``, ``TAU`` and ``TELEMETRY_DROPS``
     - ``s + 2``
     - ``s + 4``
   * - ``ALPHA``, ``TAU``, ``TELEMETRY_DROPS``; a lane's ``FREQ``, ``NULLER`` or ``AMPLITUDE``; a write of ``FIT_A`` or ``FIT_B``; a table word of a running lane (refused)
     - ``s + 3``
     - ``s + 4``
   * - a table word of a stopped lane
     - ``s + 6``
     - ``s + 6``
   * - a read of ``CARRIER``, ``CARRIER_CONTROL``, ``THETA``, ``FIT_A``, ``FIT_B``, the loop state or the history, a write of ``CARRIER`` or ``CARRIER_CONTROL``
     - ``R + 5``
     - ``R + 5``

A frame start 16 edges after ``s`` is always late enough. Frame starts come closer only after a strobe restart or a late strobe. A host that keeps its strobes on time and its strobe edges out of that 100 ns window therefore knows the frame in which each word takes effect. A request behind discarded words (the words of a request with code 2, 3 or 4, or words without the sync pattern) can be carried out one or more frames later, because the core passes such words, at most one a cycle, only after the access before them has been issued.

The core holds up to eight complete responses and 64 words of read data for the link. A response counts among the eight until its last word has been passed to the link, which holds up to eight more words of responses and telemetry frames until the host takes them. The responses with status ``0x00000005`` that follow a core reset take no place among the eight. While the host takes the words offered on ``host_tx``, these never fill and every access keeps to its frame. When the eight responses are full, for example while the host holds ``host_tx_ready`` low, the next access waits at its frame start until there is room, and a read access waits in the same way while the read data is full.

Reads of the engine's memories, of ``CARRIER``, ``CARRIER_CONTROL``, ``THETA``, ``FIT_A`` and ``FIT_B`` are carried out at edge ``R``, the first edge after the frame start edge with ``(R - A) mod 5 = 1``, and return the value there. While the engine clears its memories after a core reset, a read of them returns 0.

A telemetry frame is sent as a packet of its own, never inside another packet. Its header is ``0xA5``, opcode 9, count ``2 + 32 * LANES`` and address 0. A packet starts only while ``CONTROL.stream`` is 1, and a started packet is finished. Responses and telemetry frames are sent in the order in which they are ready. A telemetry frame is ready at its completion edge (*Correction loops of cpa_slice*, Telemetry), and a response at an edge from ``E + 1`` to ``E + 9``, where ``E`` is the frame start of its last access. The order of a response and a telemetry frame that is complete within those edges is free, as is the order of a telemetry frame and a response with code 2, 3 or 4.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Contents
   * - ``0x000``
     - ``ID``
     - read
     - ``0xC9A0`` in bits 31:16, ``LANES`` in bits 7:0
   * - ``0x001``
     - ``CONTROL``
     - read, write
     - ``run`` per lane in bits ``LANES - 1`` to 0, ``stream`` in bit 8, 0 after reset; other bits read as 0
   * - ``0x002``
     - ``DECIMATION``
     - read, write
     - ``log2`` in bits 3:0, 4 to 8, 4 after reset; other values are refused, and bits 31:4 are ignored and read as 0
   * - ``0x003``
     - ``STATUS``
     - read, write 1 to clear
     - sticky bits: 0 ``restart``, 1 ``missed``, 2 ``telemetry_dropped``, 3 ``sync_error``; an event at the clearing edge stays set
   * - ``0x004``, ``0x005``, ``0x006``
     - ``NULLER_LOOP``, ``PHASE_LOOP``, ``DELAY_LOOP``
     - read, write
     - ``enable`` in bit 0, gain shift in bits 7:4, amplitude floor in bits 31:16
   * - ``0x007``
     - ``ALPHA``
     - read, write
     - comb phase offset, bits 15:0
   * - ``0x008``
     - ``TAU``
     - read, write
     - comb cable delay
   * - ``0x009``
     - ``SYNC_DROPS``
     - read
     - words dropped for a missing sync pattern
   * - ``0x00A``
     - ``TELEMETRY_DROPS``
     - read
     - telemetry frames dropped
   * - ``0x00B``
     - ``FRAME``
     - read
     - window counter ``w`` of the frame before the read's frame start, in bits 7:0
   * - ``0x100 + 8g + r``
     - carrier ``g`` registers
     - see below
     -
   * - ``0x300`` to ``0x3FF``
     - loop state
     - read
     - the engine's loop state memory
   * - ``0x400 + 0x200 * lane``
     - table of each lane, 512 words
     - read, write while stopped
     - sine and cosine
   * - ``0xA00 + 0x200 * lane``
     - history of each lane, 512 words
     - read
     - the engine's history memory

Addresses not listed, and carriers and lanes beyond ``LANES``, are out of range.

``STATUS.restart`` and ``STATUS.missed`` are set at the edge after the start of the restarted or flywheel frame, ``STATUS.telemetry_dropped`` at the edge after the dropped pass's completion edge, and ``STATUS.sync_error`` at the edge at which the word without the sync pattern is dropped.

.. list-table::
   :header-rows: 1

   * - r
     - Register
     - Access
     - Contents
   * - 0
     - ``FREQ``
     - read, write
     - frequency word ``F``
   * - 1
     - ``CARRIER``
     - read, write
     - set amplitude ``S = (S_I, S_Q)`` in bits 31:16 and 15:0
   * - 2
     - ``NULLER``
     - read, write unless the nuller loop is enabled
     - ``N = (N_I, N_Q)`` in bits 31:16 and 15:0
   * - 3
     - ``CARRIER_CONTROL``
     - read, write
     - set phase in bits 15:0, nuller loop enable in bit 16, phase loop enable in bit 17
   * - 4, 5
     - ``FIT_A``, ``FIT_B``
     - read, write
     - the delay loop's fit constants for this carrier
   * - 6
     - ``THETA``
     - read
     - the carrier phase correction ``theta``
   * - 7
     - ``AMPLITUDE``
     - read
     - the carrier amplitude ``C`` now in the lane

A carrier's nuller loop is enabled when ``NULLER_LOOP.enable`` and its bit 16 are both 1, and its phase loop likewise with ``PHASE_LOOP.enable`` and bit 17. A write of ``CARRIER`` always sets ``S``. While the carrier's phase loop is disabled it also sets ``C`` to ``S``. While the loop is enabled, ``C`` is written only by the engine, which writes ``S`` rotated by ``theta`` after every result of the carrier, also while the loop holds below its floor. The lane takes the engine's write of ``C`` only if the phase loop is enabled in that cycle, and adds the engine's nuller increment to ``N`` (saturating to 16 bits) only if the nuller loop is enabled in that cycle.

Resets
------

``rst_n`` and ``host_rst_n`` are asserted asynchronously and released through synchronizers. In test mode the synchronizers are bypassed.

Each reset must stay low for at least 5.0 ns once asserted, and high for at least 5.0 ns before it is asserted again. A change of one reset and a change of the other must lie at the same instant or at least 5.0 ns apart, and two changes at the same instant must both be assertions or both be releases. *Integration notes*, section Resets, derives these rules. The reference model refuses a sequence of resets that breaks them, and the testbench then fails the run.

A core reset alone (``rst_n`` low) clears every core register, stops the lanes, sets the carrier amplitudes to 0, and holds the DAC words at 0 with ``cnv_dac_valid``, ``tu_frame_mark`` and ``tu_lock`` low. These outputs stay at 0 until the core leaves reset at edge ``A``, also after a reset that falls and rises between two edges. Converter and timing-unit inputs are ignored. The tables keep their contents. After the reset the engine counts its passes from 0 again, and it clears the loop state and the history memories before it takes a result (results taken before edge ``A + 515`` are discarded). Host reads of them return 0 until the clearing is done.

A host reset alone (``host_rst_n`` low) clears the host side of the link and the core-side parser, response generator and telemetry streamer, and leaves every other core register, the lanes and the engine running. ``host_rx_ready`` and ``host_tx_valid`` are 0 from the assertion up to the second host edge after the release, so no word is taken or offered while the host side is in reset.

While both resets are asserted together, even for an instant, the link's handshake and FIFO pointers are reset as well. What each side's own reset does is then as above.

In this section an edge of ``host_rx_ready`` is the host edge at which its register changes, so a register outside the block samples the new value at the next host edge, and the deadlines bound that change. On the host side, ``host_rx_ready`` falls at once for a host reset. For a core reset it falls at the third host edge after the assertion, or at the fourth where the synchronizer takes the change one edge late. Up to the second host edge after the assertion the host side has not yet seen the reset, so ``host_rx_ready`` can still be 1 there. In either case it stays 0 until both sides are out of reset and the link has been flushed. The flush needs nothing from the host. ``host_rx_ready`` comes back whether or not ``host_tx_ready`` is 1, and the padding of a cut response and the reset-status responses are sent afterwards, as the host takes them.

Requests and responses at a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset ends every request in progress on the core side. A request that was cut by the reset has its remaining words discarded. A response that was cut is padded to its stated length with words ``0x00000005``, and a telemetry packet that was cut is padded the same way to its ``2 + 32 * LANES`` words. Every request whose header was taken before ``host_rx_ready`` fell for the reset, and whose response had not started, then gets a response of a header (the request's address, count 1) and the status word ``0x00000005``, in request order and before any later response. Status ``0x00000005`` is given to no other request. A word already offered on ``host_tx`` stays offered until the host takes it, also while the host holds ``host_tx_ready`` low, and the padding follows it.

A host reset withdraws the packet in progress on ``host_tx``, since ``host_tx_valid`` falls at once. A telemetry frame stays in its half of the telemetry memory until the host has taken its last word, so a withdrawn telemetry packet is sent again whole, from its header, after ``host_rx_ready`` has returned, unless a core reset comes first. Requests taken before the host reset get no response. The core side sees the reset at the second ``clk`` edge after the assertion and issues no access after that edge. An access issued at a frame start up to that edge finishes. The core holds at most one word there for a later frame start. Where it is a write word, either the next word of a write in progress or the first word of a write whose earlier requests have no word left to issue, it is carried out without a response at the first frame start after edge F + 1, with F the core side's stop edge (section Return of host_rx_ready). Nothing else of a request taken before the reset is carried out, even where a later request's words are all in the FIFO already, and a write queued behind a held word of another request is not carried out. After the reset the slice takes the next word as the header of a new request, so the host presents a cut request again from its header.

Return of host_rx_ready
~~~~~~~~~~~~~~~~~~~~~~~

A reset sequence starts with the assertion of either reset while no sequence is open, and ends at the return, the first host edge after the last release at which ``host_rx_ready`` is 1 again, having been 0 in the sequence. Every reset asserted before the return belongs to the sequence. From its fall, ``host_rx_ready`` rises once in a sequence, at the return. The one exception is a core reset asserted within two host edges before a return, which the host side has not seen yet. ``host_rx_ready`` then rises, falls again at the third host edge after that assertion and returns after its release, and a request taken at the early rise can get status ``0x00000005``.

The return comes no later than the deadline of the sequence, the latest of the terms in the table below over the sequence's resets. A reset that is never low together with a reset of the other side takes the terms of its own row. Each pair of a core reset and a host reset that are low together takes the terms of the row of both. A core reset asserted at or after a release of the same sequence, while the link flushes, also takes the flush term, since either side can still run on a waiting state of the other that it saw before the assertion, and the two sides can do so in turn more than once. ``T`` is the period of ``clk`` and ``H`` that of ``host_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Reset
     - ``host_rx_ready`` is 1 again by the later of
     - At 80 MHz and 50 MHz
   * - core reset alone
     - release + 4 T + 6 H, assertion + 5 T + 13 H
     - release + 170 ns, assertion + 322.5 ns
   * - host reset alone
     - release + 6 H, assertion + 18 T + 11 H
     - release + 120 ns, assertion + 445 ns
   * - both asserted together
     - earlier release + 6 T + 6 H, earlier release + 8 H, release of ``rst_n`` + 4 T + 6 H, release of ``host_rst_n`` + 6 H
     - earlier release + 195 ns, release of ``rst_n`` + 170 ns, release of ``host_rst_n`` + 120 ns
   * - core reset asserted in the flush (flush term)
     - assertion + 5 T + 19 H
     - assertion + 442.5 ns

The flush term rests on sweeps of the reference model, not on a derivation (*Design review*, weakness W10). At 80 MHz, with the changes of two resets placed in every gap between the edges of the two clocks, the latest return of a core reset asserted in the flush came 5 T + 360.5 ns after the clock edge before its assertion (run seq-7), and 5 T + 362.5 ns at the least favourable offset between the clocks. At the 100 MHz grade (``clk`` at 9.95 ns in the bench) it came at most 5 T + 359.85 ns after the clock edge before the assertion (runs seq-5 and seq-10). The RTL returned on the model's edge in the worst sequences at both clocks (runs flush-2 and flush-3). A host reset asserted in the flush came back by the terms of its own rows at both clocks (runs seq-6 and seq-8).

With both resets released at the same instant, ``host_rx_ready`` is thus 1 again within 195 ns, at the tenth host edge after the release at the latest. A reset held longer than the assertion term needs comes back by the release term alone. *Integration notes*, section Resets, derives the deadlines of the other rows from the synchronizers and the handshake.

The return also has a nominal edge. Where every synchronizer takes a change at the first edge of its clock after it, as in a zero-delay simulation, the return comes exactly at the host edge that the handshake gives when it is stepped edge by edge (*Integration notes*, section Resets), which the reference model does for every sequence. In silicon a synchronizer may take a change one edge late, so the return may come later than the nominal edge, and always by the deadline above.

For a sequence of one core reset, one host reset, or one of each asserted together, that starts while the link runs (both resets high and ``host_rx_ready`` back at least 100 ns before the first assertion), the nominal edge has a closed form. It is the fifth host edge after the latest of the times in the table below. Here an edge after a time is a rising edge strictly after it, and the second edge after a time is the edge after the first. The terms hold at any clock periods, and the counts in the last column are those at 80 MHz and 50 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Reset
     - ``host_rx_ready`` is 1 again at the fifth host edge after the latest of
     - Silicon, at most this many host edges later
   * - core reset alone
     - the third ``clk`` edge after the release of ``rst_n``; the third ``clk`` edge after the host edge that follows the host side's stop edge S
     - 2 where the release sets the edge, 3 where S does
   * - host reset alone
     - the release of ``host_rst_n``; the third ``clk`` edge after the third host edge after the core side's stop edge F
     - 1 where the release sets the edge, 4 where F does
   * - both asserted together
     - the release of ``host_rst_n``; the third ``clk`` edge after the release of ``rst_n``; the fifth ``clk`` edge and the second host edge after the earlier release
     - 2

S, for a core reset alone, is the first host edge, from the third after ``rst_n`` falls, at which ``host_rx_ready`` is 0 and no word was taken at the host edge before. On an idle link it is the fourth host edge after the fall.

F, for a host reset alone, is the third ``clk`` edge after ``host_rst_n`` falls, or later where a register access is still in progress there. An access issued at a frame start ``E`` no later than the second ``clk`` edge after the fall stops the core side at the edge in the table below, and F is the later of the two. ``R`` is the engine's slot of section Host link, the first edge after ``E`` with ``(R - A) mod 5 = 1``. ``tu_frame_mark`` marks every frame start one ``clk`` edge later, and only a request that was taken and not yet answered can leave an access in progress.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Access issued at the frame start ``E``, read or write
     - Core side stops at
   * - a global register other than ``ALPHA``, ``TAU`` and ``TELEMETRY_DROPS``: ``ID``, ``CONTROL``, ``DECIMATION``, ``STATUS``, the three loop registers, ``SYNC_DROPS``, ``FRAME``
     - ``E + 2``
   * - ``ALPHA``, ``TAU``, ``TELEMETRY_DROPS``; a lane's ``FREQ``, ``NULLER`` or ``AMPLITUDE``; a write of ``CARRIER``, ``CARRIER_CONTROL``, ``FIT_A``, ``FIT_B``, ``THETA``, the loop state or the history; a table word of a running lane (refused)
     - ``E + 3``
   * - a table word of a stopped lane
     - ``E + 6``
   * - a read of ``CARRIER``, ``CARRIER_CONTROL``, ``FIT_A``, ``FIT_B``, ``THETA``, the loop state or the history
     - ``R + 5``, from ``E + 6`` to ``E + 10``

With both resets released at the same instant, the nominal edge is thus the fifth host edge after the fifth ``clk`` edge after the release, which is the seventh, eighth or ninth host edge after the release (in 18%, 80% and 2% of the phases between the clocks), and silicon may take it up to two host edges later. A reset held long enough comes back, nominally, at the fifth host edge after the release of ``host_rst_n`` for a host reset and at the fifth host edge after the third ``clk`` edge after the release of ``rst_n`` for a core reset. The testbench checks every return against its nominal edge and its deadline.

Telemetry
---------

The engine fills one telemetry frame per pass, a pass being the D frames in which every carrier closes one window. The frame has ``2 + 32 * LANES`` words: a header word (pass number in bits 31:16, dropped frames since the last written frame in bits 15:8), two words per carrier in order of ``g`` (defined in *Correction loops of cpa_slice*), and a status word (``STATUS`` at the end of the pass). Frames alternate between two halves of the telemetry memory. A half whose packet has started is kept until the host has taken its last word, and for up to four ``clk`` edges after. A full half whose packet has not started is kept while ``CONTROL.stream`` is 0 and sent once it is 1 again. If the half that a new pass needs is still unsent, that pass's frame is dropped whole and counted, and the next sent frame carries the count.
