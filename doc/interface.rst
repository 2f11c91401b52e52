BRANDER-SEM interface
=====================

BRANDER-SEM takes eight 14-bit ADC samples a cycle from the ADC array on its south edge, and gives paired front and back cluster energies with time stamps to the readout serializer on its north edge. This page states what is seen at the ports and in the registers, with the numbers that a testbench needs. The pipeline behind it is described in the specification.

Cycle numbers count rising edges of ``core_clk``. "At edge e" means the value present just before rising edge e, as a register clocked by that edge takes it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - main clock, 125 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``sample_data``
     - in
     - 112
     - core_clk
     - south
     - lane i in bits 14i+13 to 14i, offset binary
   * - ``sample_slot``
     - in
     - 4
     - core_clk
     - south
     - channel slot of the eight samples
   * - ``time_sync``
     - in
     - 1
     - core_clk
     - south
     - zeroes the time-stamp counter
   * - ``event_data``
     - out
     - 64
     - core_clk
     - north
     - record word
   * - ``event_valid``
     - out
     - 1
     - core_clk
     - north
     - ``event_data`` holds a word
   * - ``event_ready``
     - in
     - 1
     - core_clk
     - north
     - the serializer takes the word
   * - ``cfg_clk``
     - in
     - 1
     - 
     - north
     - register port clock, 20 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - north
     - access request
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - cfg_clk
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - north
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - west
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - 
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - 
     - west
     - scan chain outputs, driven low in the RTL

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
   * - ``sample_data``, ``sample_slot``, ``time_sync``
     - input arrives 3.6 ns after the clock edge
   * - ``event_data``, ``event_valid``, ``event_ready``
     - 4.0 ns each way
   * - ``reg_*``
     - 20 ns each way, against ``cfg_clk``

Sample bus
----------

Every cycle the bus carries one sample for each of the eight lanes. Lane i takes ``sample_data[14i+13:14i]``. ``sample_slot`` must count 0, 1, ..., 15, 0, ... in consecutive cycles. The block counts the breaks of that rule in ``SLOT_SLIPS`` (Slot check, below) and otherwise uses the slot as received: what the lanes do after a slip is not specified. In slot s, lane i carries channel s of that lane:

- even slots carry the high-gain channel, odd slots the low-gain channel, of strip ``8*(i mod 4) + s/2`` (integer division);
- lanes 0 to 3 serve the front side and lanes 4 to 7 the back side, each with strips 0 to 31;
- the high-gain sample of a strip and its low-gain sample of the same sample period arrive in consecutive cycles, high gain first.

The global channel number of lane i, slot s is ``16*i + s`` (0 to 127). It addresses thresholds and calibration words.

Slot check
~~~~~~~~~~

A slip is an edge at which the sample input takes a ``sample_slot`` other than the slot that it took at the previous edge plus 1, modulo 16. A repeated slot, a slot sequence run backwards and a jump are each one slip at every edge that breaks the rule; a sequence that resumes counting from the slot after a slip is a single slip. The first sample taken after a core reset (at the second edge after ``core_rst_n`` rises) has no predecessor and is not a slip; the sample after it is compared with it.

``SLOT_SLIPS`` counts the slips like the other status counters (saturating at 0xFFFFFFFF, cleared by a write). A slip at the edge that takes the sample is counted at the next edge, and a write to ``SLOT_SLIPS`` that takes effect at that next edge clears the counter and loses the slip from the count, as for every status counter (Where requests meet). The ports do not fix the write's edge (Register port), so software that clears the counter reads it again later to learn of slips after the write.

Samples are unsigned 14-bit codes (offset binary). Each channel is sampled every 16 cycles (7.8125 MS/s). "Sample n of a channel" counts that channel's samples.

Shaping
-------

Each lane has its own shaping registers (``SHAPE``, ``POLE_ZERO``, ``SCALE``) and one threshold for each of its 16 channels. For a channel with rise R, flat top F, pole-zero factor M and scale shift k (M and k of the channel's range), and with m the number of samples of that channel since its last restart (m = 0 for the first), the lane computes for every sample n, exactly and with all sums modulo 2^32:

.. code-block:: text

   xr   = x[n-R]         if m >= R,   else 0
   a[n] = x[n] - xr
   ar   = a[n-R-F]       if m >= R+F, else 0
   b[n] = a[n] - ar                        (16-bit signed)
   p    = (m == 0 ? 0 : p) + b[n]
   s    = (m == 0 ? 0 : s) + p + M*b[n]    (p as just updated)
   v    = s >>> k                          (s as a signed 32-bit number, arithmetic shift)

The channel therefore starts from a zero history at each restart, and after 2R+F samples its output depends only on its last 2R+F samples. A constant input B gives a constant output R(R+F)B, which thresholds and the calibration offset absorb.

A restart happens for every channel of a lane at the release of the core reset, and at a write to that lane's ``SHAPE`` or ``POLE_ZERO`` register. Restarts are made strip by strip: both channels of a strip restart at the strip's first high-gain sample taken at the pins from the write's edge on (Register port). A strip takes new ``SHAPE`` and ``POLE_ZERO`` values at its restart, and samples taken before it use the old ones. A restart returns the strip to idle, so a flat-top sample still pending is not reported. Triggers are blocked on a strip while m < 64 for either of its channels (the warm-up), at sample n itself as well as at n-1. A pulse in progress when the warm-up ends is not reported: the channel must first be seen below its threshold.

Trigger and flat-top sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel rises through its threshold at sample n when v[n] >= threshold (as signed numbers, the threshold zero-extended) and, at sample n-1, the strip was not blocked and v[n-1] was below the threshold then in force. Lowering a threshold below a channel's present level therefore counts as a rise, unless the lane is in warm-up; software writes thresholds during a warm-up (after a ``SHAPE`` write and before the ``POLE_ZERO`` write that ends its configuration) to avoid such hits. A threshold of 0x3FFFF does not disable a channel whose v can exceed 262,143. An idle strip triggers at the sample n_t at which either of its channels rises through its threshold. It then takes its flat-top sample at n_f = n_t + DELAY and is idle again from sample n_f + 1. Rises between n_t and n_f are ignored.

The high-gain range is used unless the high-gain raw sample x was at least ``SAT_CODE`` at any sample from n_t to n_f, inclusive. Then the low-gain range is used. The amplitude is taken from s[n_f] and k of the chosen range:

.. code-block:: text

   amplitude = (s + (k > 0 ? 2^(k-1) : 0)) >>> k    (33-bit signed, rounded half up)
   amplitude = min(max(amplitude, 0), 262143)      (18 bits)

Hits
~~~~

A hit carries its lane, strip, range and amplitude. It is written into the lane's hit FIFO (4 entries) at edge e + 20, where e is the edge that took the strip's low-gain sample of sample period n_f at the pins. If the FIFO holds 4 hits just before that edge, the hit is dropped and counted in ``FIFO_DROPS`` (a read at the same edge does not make room).

A write to ``SCALE``, ``THRESHOLD`` or ``SAT_CODE`` applies to every sample taken at the pins from the write's edge on, the same edge for every channel.

The hit arbiter grants at most one hit a cycle, round robin: after lane j, lanes j+1, j+2, ..., j+8 (modulo 8) are tried in order, and a lane is granted at edge g if its FIFO held a hit just before g. After a core reset lane 0 comes first. No hit is granted at an edge at which the register port uses ``cal_ram``.

Calibration
-----------

At the grant edge g, the calibrator reads the word of the hit's channel (range included) in the active bank of ``cal_ram``. The word holds the gain in bits 31 to 16 (unsigned Q2.14) and the offset in bits 15 to 0 (signed, keV). The energy is

.. code-block:: text

   energy = floor((gain * amplitude + 8192) / 16384) + offset
   energy = min(max(energy, 0), 1048575)                      (20 bits, 1 keV)

The calibrated hit is written into the window collector's strip table at edge g + 6. ``cal_ram`` is not initialised by any reset: software writes both banks, or at least the active one, before hits flow.

Windows
-------

A window opens at the edge e_o at which a hit reaches the collector while no window is open. Every hit that reaches the collector at edges e_o to e_o + W - 1 enters the window's strip table. The window closes at edge e_c = e_o + W, and a hit at e_c opens the next window. W is read from ``WINDOW`` at e_o. A second hit on one strip within one window is dropped and counted in ``DUPLICATE_HITS``.

The time stamp of a window is (e_o - e_s) modulo 2^48, where e_s is the last edge at which ``time_sync`` was high. A ``time_sync`` after e_o does not change a window's stamp. Before the first ``time_sync`` after a core reset, the stamp counts from an unspecified origin.

Clusters and pairs
------------------

At close, each side's strip table gives its clusters: maximal runs of adjacent strips with a hit. A cluster has

- its sum, the sum of its strip energies at full width (25 bits);
- its lowest strip (5 bits);
- its fraction: floor(64 * E_upper / sum) clamped to 63, where E_upper is the energy of its highest strip, and 0 for a single strip or a zero sum.

Each side's clusters are sorted by sum, largest first, ties to the lower lowest strip. The first ``CLUSTERS`` (16 in this design) are kept. A side with more clusters than ``CLUSTERS`` sets its overflow flag, and the smallest clusters are left out; at ``CLUSTERS`` = 16 this cannot happen.

A front cluster f and a back cluster b are compatible when

.. code-block:: text

   |Ef - Eb| <= A + max(Ef >> S, Eb >> S)

with A from ``MATCH_A`` and S from ``MATCH_S``, read at e_c, and sums at full width. Front clusters then take their partners in sorted order: each takes the first compatible back cluster in sorted order that no earlier front cluster took. A front cluster with none is not reported.

Records
-------

Each accepted window gives one record: a header word and one pair word for each pair, in the order in which the front clusters were taken. Windows with no pair give a header alone.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1 (header)
   * - 62:58
     - pair count (0 to 16)
   * - 57
     - front overflow
   * - 56
     - back overflow
   * - 55
     - hits lost: a hit was dropped (FIFO full or duplicate strip) at an edge after the previous accepted window's close edge and up to and including this window's close edge e_c
   * - 54
     - window dropped: a window was dropped after the previous accepted window
   * - 53:48
     - 0
   * - 47:0
     - time stamp

Pair word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 0 (pair)
   * - 62
     - saturated: a sum above 1048575 was limited to 1048575 in this word
   * - 61:42
     - front energy, keV
   * - 41:22
     - back energy, keV
   * - 21:17
     - front lowest strip
   * - 16:12
     - back lowest strip
   * - 11:6
     - front fraction
   * - 5:0
     - back fraction

Latency
~~~~~~~

Every record commits (all its words written and visible to the reader) at edge e_c + L, with L = 32 for every window, whatever its pair count. With an empty buffer and ``event_ready`` high, the header is transferred (``event_valid`` and ``event_ready`` both high) at edge e_c + L + D, with D = 4. The first pair word follows at edge e_c + L + D + 3, and the others in the next cycles while ``event_ready`` stays high, unless the writer delays them (Event buffer and stream). With the time stamp ts and the edge e_s of ``time_sync``, a testbench finds L at the port as e_x - (e_s + ts) - W - D, where e_x is the header's transfer edge.

Event buffer and stream
~~~~~~~~~~~~~~~~~~~~~~~

Records alternate between two 512-word memories, one record to each in turn. At close, if the memory next in turn has fewer than 1 + ``CLUSTERS`` free words, the window is dropped whole, counted in ``WINDOWS_DROPPED``, and flagged in the next accepted header. The turn moves only when a window is accepted. A word counts as free if the reader has read it at e_c or earlier.

The reader reads ahead of the port. Up to four words that it has read wait in its output stages, and besides these it holds at most one header of each memory, because it reads the next record's header from the other memory while it sends a record. At most five words of one memory are therefore read and not yet taken, so a window may be accepted or dropped when its memory has 12 to 16 free words as counted by the words taken at the port up to e_c.

The reader sends records in window order. ``event_data`` and ``event_valid`` hold until the word is taken, at an edge where both ``event_valid`` and ``event_ready`` are high. In a cycle in which the writer and the reader want the same memory, the reader waits. Between the words of a record ``event_valid`` is low for at most two cycles after a header that was not read ahead, and for at most one more cycle for each cycle in which the writer uses the record's memory. Windows every 16 cycles are sustained with up to 14 pairs a window when ``event_ready`` stays high; fuller windows are absorbed by the buffer and then dropped whole.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. It then drops ``reg_req``, and the block drops ``reg_ack`` after that. ``reg_rdata`` is valid while ``reg_ack`` is high. ``reg_ack`` changes only at ``cfg_clk`` edges, except that ``cfg_rst_n`` clears it at once. The master raises the next ``reg_req`` only after ``reg_ack`` has fallen. The core performs every access at one ``core_clk`` edge a few cycles after the request, which for a write is the write's edge. That edge lies between the rise of ``reg_req`` and the rise of ``reg_ack``, and the ports do not fix it further. ``reg_ack`` follows the access through two synchronizers each way, so an access takes about four ``cfg_clk`` cycles.

Register map
~~~~~~~~~~~~

Addresses are word addresses. All registers are in the ``core_clk`` domain. Unlisted addresses read 0 and ignore writes. Unused bits read 0. A write to a status counter clears it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - 31:0
     - 0x42530002
     - read only; 0x42530001 in release 1.1, which has no ``SLOT_SLIPS``
   * - 0x001
     - ``STATUS``
     - 7:0
     - 0xFF
     - read only; bit i is 1 while a channel of lane i has taken fewer than 65 samples since its restart (m < 64 at its last sample)
   * - 0x002
     - ``WINDOW``
     - 9:0
     - 64
     - window length W in cycles; a value below 16 is stored as 16
   * - 0x003
     - ``MATCH_A``
     - 24:0
     - 0
     - A, keV
   * - 0x004
     - ``MATCH_S``
     - 4:0
     - 0
     - S
   * - 0x005
     - ``SAT_CODE``
     - 13:0
     - 0x3FFF
     - high-gain saturation code
   * - 0x006
     - ``CAL_BANK``
     - 0
     - 0
     - active ``cal_ram`` bank
   * - 0x010
     - ``FIFO_DROPS``
     - 31:0
     - 0
     - hits dropped at a full lane FIFO (saturating), each counted at its drop edge e + 20
   * - 0x011
     - ``DUPLICATE_HITS``
     - 31:0
     - 0
     - second hits on one strip in one window (saturating), each counted at the edge after it reaches the collector
   * - 0x012
     - ``WINDOWS``
     - 31:0
     - 0
     - accepted windows (saturating), counted at e_c + 2
   * - 0x013
     - ``WINDOWS_DROPPED``
     - 31:0
     - 0
     - dropped windows (saturating), counted at e_c + 2
   * - 0x014
     - ``SLOT_SLIPS``
     - 31:0
     - 0
     - sample slot slips (Slot check; saturating)
   * - 0x100 + 0x20 i
     - ``SHAPE`` of lane i
     - 5:0 R, 12:8 F, 21:16 DELAY
     - R 16, F 8, DELAY 16
     - R of 0 is stored as 1 and above 32 as 32; F is stored as at most 32 - R
   * - 0x101 + 0x20 i
     - ``POLE_ZERO`` of lane i
     - 11:0 M high gain, 27:16 M low gain
     - 0
     - pole-zero factors
   * - 0x102 + 0x20 i
     - ``SCALE`` of lane i
     - 4:0 k high gain, 12:8 k low gain
     - 0
     - amplitude shifts
   * - 0x110 + 0x20 i + s
     - ``THRESHOLD`` of lane i, slot s
     - 17:0
     - 0x3FFFF
     - trigger threshold of channel 16 i + s
   * - 0x800 + 0x80 b + c
     - ``cal_ram`` bank b, channel c
     - 31:16 gain, 15:0 offset
     - none
     - calibration word

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register access to ``cal_ram`` and a hit waiting for the calibrator
     - the register access takes the memory; no hit is granted at that edge, and the hit is granted at a later edge
   * - register write to a ``cal_ram`` word and a hit on that channel
     - a hit granted before the write's edge reads the old word, a hit granted after it the new word
   * - ``CAL_BANK`` write and a hit in flight
     - the bank is read at the grant edge: hits granted at the write's edge or earlier use the old bank
   * - ``SHAPE`` or ``POLE_ZERO`` write while pulses flow
     - each strip restarts and takes the new values then (Shaping)
   * - ``SCALE``, ``THRESHOLD`` or ``SAT_CODE`` write while pulses flow
     - applies from the write's edge on (Hits)
   * - ``WINDOW`` write while windows run
     - read at each window's opening edge; an open window keeps its length
   * - ``MATCH_A`` or ``MATCH_S`` write while windows run
     - read at each window's close
   * - ``time_sync`` while a window is open
     - the open window keeps its stamp; a window opening at the edge that takes ``time_sync`` gets stamp 0
   * - writer and reader on one ``event_ram``
     - the writer goes first, and the reader waits a cycle
   * - status counter write and an event that counts
     - the write clears the counter, and an event that the counter counts at the write's edge (Register map) is lost from the count

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain. ``scan_mode`` holds both released.

Core reset alone (``core_rst_n`` low)
   Every register returns to its reset value, every lane FIFO, strip table, pairing stage and the event buffer are emptied, and records not yet taken are lost. ``event_valid`` is low from the assertion until a new record is ready. The lanes restart their warm-up. Samples and ``time_sync`` are taken from the second edge after ``core_rst_n`` rises. On the register port, a pending request is held: ``reg_ack`` cannot rise while the port sees the core reset, and the access is performed after the reset ends, so its acknowledge always belongs to an access that took effect. An acknowledge that is already high stays high, with its read data, until ``reg_req`` falls. A register write acknowledged before the core reset is undone by it. ``cal_ram`` keeps every word, and a ``cal_ram`` write in progress when the core reset is asserted is performed whole or not at all.

Register port reset alone (``cfg_rst_n`` low)
   ``reg_ack`` falls at once and the port returns to idle. The captured address, data and direction are not reset, so the core never sees them change during an access. An access in flight is performed whole or not at all. The first access after the reset waits until the core has finished the previous one. The core's registers, windows and records are not touched.

An access may start at the first ``cfg_clk`` edge after either reset ends; it is then held until the port is ready and is never lost.

Scan
----

In the ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 50 ns. The flow stitches 20 chains: chain 0 holds the ``cfg_clk`` domain and chains 1 to 19 the ``core_clk`` domain. In functional mode ``scan_en`` and ``scan_mode`` must be 0.
