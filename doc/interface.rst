Crewel-DLP interface specification
==================================

This is what is seen at the ports and registers of ``dlp``. It is complete enough to verify the block
from, and the reference model ``model/dlp_model.py`` follows it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1,228.8 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - Deframer stream data, byte ``k`` on bits ``8k+7:8k``
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``clk``
     - Byte enables; all ones except on the last beat of a message
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a message
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Low in reset and until the core holds a configuration set
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - Eight antennas of 16-bit I and Q
   * - ``m_axis_tuser``
     - out
     - 8
     - ``clk``
     - Symbol number and beat flags, see below
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a symbol
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Low in reset
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring packet byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     -
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring packet byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Low in reset
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs; chain 15 is the ``ring_clk`` chain
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Deframer stream
---------------

Each eCPRI message is one AXI4-Stream packet ending with ``tlast``. The deframer starts every
message on a beat and also starts every O-RAN section header and every section extension on a beat,
padding with zeros. Bytes beyond ``tkeep`` are ignored, and fields of beats 0 and 1 beyond ``tkeep``
read as zero. Multi-byte fields are big-endian.

Beat 0 of every message
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Field
   * - 0
     - ``ecpriRevision`` in bits 7:4 (must be 1); bits 3:0 ignored
   * - 1
     - ``ecpriMessage``: 0 for IQ data (U-plane), 2 for real-time control (C-plane)
   * - 2, 3
     - ``ecpriPayload``, not checked
   * - 4, 5
     - ``ecpriPcid``, the eAxC
   * - 6, 7
     - ``ecpriSeqid``, ignored

Beat 1 of every message
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Field
   * - 0
     - ``dataDirection`` in bit 7 (must be 1), ``payloadVersion`` in bits 6:4 (must be 1), ``filterIndex`` ignored
   * - 1
     - ``frameId``
   * - 2, 3
     - ``subframeId`` in bits 15:12, ``slotId`` in bits 11:6 (0 or 1), ``symbolId`` in bits 5:0 (0 to 13)
   * - 4
     - C-plane: ``numberOfSections``
   * - 5
     - C-plane: ``sectionType`` (must be 1)
   * - 6
     - C-plane: ``udCompHdr``, ``udIqWidth`` in bits 7:4 (1 to 4), ``udCompMeth`` in bits 3:0 (must be 4)
   * - 7
     - reserved

A message that breaks a rule of beats 0 and 1, or ends before beat 1, is dropped and counted as
``UNKNOWN_MSG``. The slot key
is ``{frameId, subframeId, slotId[0]}``, the slot parity is ``slotId[0]`` and the symbol key is the slot
key with the symbol number.

C-plane sections
~~~~~~~~~~~~~~~~

Each section is one beat, followed by its extensions when ``ef`` is set.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Field
   * - 0 to 2
     - ``sectionId`` in bits 23:12, ``startPrbc`` in bits 9:0; ``rb`` and ``symInc`` ignored
   * - 3
     - ``numPrbc`` (0 is malformed)
   * - 4, 5
     - ``reMask`` and ``numSymbol``, ignored
   * - 6, 7
     - ``ef`` in bit 15, ``beamId`` in bits 14:0

An extension starts on a beat with ``ef`` in bit 7 and ``extType`` in bits 6:0 of byte 0 and
``extLen`` in byte 1, counting 4-byte words of the padded extension.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - extType
     - extLen
     - Content
   * - 1
     - 10
     - Byte 2 ``bfwCompHdr`` (must be 0x81: 8-bit mantissas, block floating point), byte 3 exponent in
       bits 3:0, bytes 4 to 35 the mantissas, antenna ``a`` I at byte ``4 + 2a`` and Q at byte ``5 + 2a``.
       Another ``extLen`` or ``bfwCompHdr`` is skipped and counted as ``MALFORMED``.
   * - 4
     - any
     - Bytes 2 and 3: ``csf`` in bit 15, ``modCompScaler`` in bits 14:0 (exponent 14:11, mantissa 10:0)
   * - other
     - any
     - Skipped

A section without extension 4 takes ``csf = 0`` and ``modCompScaler = 0x07FF``. A section that is
dropped (``numPrbc`` 0, or no free row) still has its extensions read, and its weights are not loaded.
A section whose extensions are cut by ``tlast`` is not stored. Beats after the last section of a
C-plane message are ignored.

U-plane sections
~~~~~~~~~~~~~~~~

A section is one header beat (``sectionId``, ``startPrbu`` and ``numPrbu`` as in the C-plane section,
bytes 4 to 7 reserved) followed by its payload. The payload holds ``numPrbu`` times 12 REs of ``2n``
bits, where ``n`` is the ``udIqWidth`` of the matching C-plane section. Each RE is the I code then the
Q code, ``n``-bit two's complement, packed most significant bit first from bit 7 of the first payload
byte. The payload is padded to a beat.

Output stream
-------------

For every RE of a symbol, in RE order, the block sends two beats. Beat 0 carries antennas 0 to 7 and
beat 1 antennas 8 to 15. Antenna ``j`` of a beat has I on ``tdata[32j+15:32j]`` and Q on
``tdata[32j+31:32j+16]``. Each symbol carries ``12 * prbCount`` REs from its slot's configuration.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``tuser[5:0]``
     - ``symbolId``
   * - ``tuser[6]``
     - Beat number within the RE (antenna half)
   * - ``tuser[7]``
     - First beat of the symbol
   * - ``tlast``
     - Last beat of the symbol

Symbols leave in the order their first U-plane message arrived.

First beat of a symbol
~~~~~~~~~~~~~~~~~~~~~~

A symbol's closing beat is the last beat of the message that completes it or, when its time-out
expires while a message is being received, the last beat of that message, at whose end the symbol
closes. In the cases below the first beat of the symbol leaves a fixed number of cycles after its
closing beat, counted between the two transfers. ``k`` is the number of REs whose last bit is in the
closing beat.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Case
     - Cycles, four MACs
     - Cycles, eight MACs
   * - The message completes the symbol, and no other symbol is held
     - 57 + k
     - 41 + k
   * - Two symbols are opened one after the other in an empty block, and the time-outs of both
       expire while a one-section U-plane message of a third symbol, which finds no free half, is
       received. The older symbol holds REs of a layer short of the range's end.
     - 57 + k
     - 41 + k
   * - As above, but every layer of the older symbol that holds REs has reached the range's end
     - 55 + k
     - 39 + k

These times hold when ``m_axis_tready`` stays high and no input beat arrives from the closing beat
until the first beat has left, and when the closing beat follows the beat before it by at least 128
cycles, so that every earlier RE has been stored. The eight-MAC figures were measured with the
testbench's ``ahead`` case on the RTL built with ``NUM_MAC = 8``.

With four MACs, of the 57 + k cycles, 11 + k pass until the join buffer hands the symbol to the
reader, 17 in the reader's preparation of its first RE, and 29 from the join-buffer read of that RE
to its first beat, of which 14 run to the output-window write of its first antennas. In the last case
no open word is left to write, which saves two cycles.

Register ring
-------------

A ring packet is six bytes on six consecutive ``ring_clk`` cycles with ``ring_in_valid`` high.
Packets are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Field
   * - 0
     - ``cmd`` in bits 7:6 (0 write, 1 read, 2 write response, 3 read response), ``hop`` in bits 5:0
   * - 1
     - Register address
   * - 2 to 5
     - Data, big-endian

Every byte leaves the node exactly two ``ring_clk`` cycles after it arrived. Responses pass unchanged.
A request with a non-zero ``hop`` passes with ``hop`` decremented. A request with ``hop`` 0 is executed
and leaves as its response (``cmd`` plus 2, ``hop`` 0), carrying the written data or the read value.
Unmapped addresses read 0 and ignore writes. A packet whose ``ring_in_valid`` drops before its sixth
byte is not executed. Its bytes that have already left pass on as a packet just as short, which the next
node discards in turn.

After a ring reset the node takes a packet whose first byte is sampled at the second ``ring_clk`` edge
after ``ring_rst_n`` rises or later, when ``ring_in_valid`` was low in the cycle before that byte. A
packet whose first byte is sampled at the first edge, or that was already under way at the release,
is ignored to its end.

Registers
~~~~~~~~~

Writes go to the staging set. A write of 1 to ``COMMIT`` copies the staging set into the committed set,
which the core takes as a whole. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x444C5001
   * - 0x01
     - ``COMMIT``
     - WO
     - Bit 0: commit the staging set. Reads 0.
   * - 0x02
     - ``STATUS``
     - RO
     - Bit 0: the core has taken the committed set since the last commit. After a ring reset it
       reads 0 until the core has taken the reset set.
   * - 0x10 to 0x13
     - ``EAXC_MAP0`` to ``3``
     - RW
     - Bit 16 valid, bits 15:0 the eAxC of layer 0 to 3. Reset 0. When two mapped layers have one
       eAxC, the lower layer takes its messages.
   * - 0x14
     - ``ANT_ENABLE``
     - RW
     - Bit ``a`` enables antenna ``a``. Reset 0.
   * - 0x15
     - ``GAIN_SHIFT_LO``
     - RW
     - Antenna ``a`` (0 to 7) in bits ``4a+3:4a``. Reset 0.
   * - 0x16
     - ``GAIN_SHIFT_HI``
     - RW
     - Antenna ``a`` (8 to 15) in bits ``4(a-8)+3:4(a-8)``. Reset 0.
   * - 0x17
     - ``PRB_RANGE``
     - RW
     - Bits 9:0 first PRB, bits 23:16 PRB count (0 is taken as 1, above 170 as 170). The count reads
       back as written. The first PRB plus the count must not exceed 1,024. Reset 0x00890000.
   * - 0x18
     - ``RX_TIMEOUT``
     - RW
     - Bits 15:0 reception time-out in units of 16 ``clk`` cycles, 0 meaning 65,536. Reset 4,096.
   * - 0x20
     - ``ERRORS_0``
     - RO
     - Counters 0 to 3, counter ``k`` in bits ``8k+7:8k``
   * - 0x21
     - ``ERRORS_1``
     - RO
     - Counters 4 to 7

While the core is out of reset, ``STATUS`` reads 1 within 10 ``ring_clk`` cycles after the last byte
of a ``COMMIT`` write, counted to the address byte of the read. The handshake's round takes six ring
cycles, and a commit in the cycle in which the crossing loads its hold register waits for the next
round.

Error counters
~~~~~~~~~~~~~~

The counters are 8 bits wide, wrap, and are cleared by a core reset. The ring registers show a copy
that is refreshed by every handshake. While the core is out of reset, and apart from the first round
of the handshake after a reset of either domain, the copy is at most 8 ``ring_clk`` cycles older than
the address byte of a read. A round takes six ring cycles, and the ring side copies the counts three
cycles after the core has taken them.

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - k
     - Name
     - Counted event
   * - 0
     - ``UNKNOWN_MSG``
     - Message dropped for a rule of beats 0 and 1
   * - 1
     - ``UNKNOWN_EAXC``
     - Message whose eAxC matches no mapped layer of the applicable configuration
   * - 2
     - ``MALFORMED``
     - Message cut short by ``tlast`` (once per message), ``numPrb`` 0 (that section alone is
       dropped), ``extLen`` 0 (that section and the rest of the message are dropped), extension 1
       with another ``extLen`` or ``bfwCompHdr`` (extension skipped), or U-plane section not wholly
       inside the PRB range
   * - 3
     - ``TABLE_FULL``
     - C-plane section or beam with no free row in its parity
   * - 4
     - ``NO_SECTION``
     - U-plane message of a slot other than its parity's current slot, whatever its eAxC, or with a
       section that matches no section row. The rest of the message is dropped, counted once. A
       parity that has had no C-plane since a core reset has no current slot.
   * - 5
     - ``NO_HALF``
     - U-plane section whose symbol has no free half, whose half is closed, or whose read-out was the
       last to end
   * - 6
     - ``ORDER``
     - U-plane section that starts below its layer's PRB position, or a ninth run of a layer in a
       symbol. A section with no whole PRB received stores no run.
   * - 7
     - ``TIMEOUT``
     - Symbol closed by the reception time-out, also when the message in reception at the expiry
       then completes the symbol

A dropped U-plane section counts once, as the first that applies of ``NO_HALF``, ``MALFORMED`` (not
wholly inside the PRB range) and ``ORDER``.

Slots, tables and halves
------------------------

Configuration
   The first C-plane message of a slot (its slot key differs from the one stored for its parity)
   copies the core's latest set into the parity's copy and clears the parity's section and beam rows.
   The copy serves that slot's eAxC mapping, PRB range, time-out, antenna enables and gain shifts.
   U-plane messages take their layer from their slot's copy.

Section rows
   64 per parity, allocated in arrival order. A section whose parity, layer and ``sectionId`` match a
   valid row overwrites it. When all 64 are used, the section is dropped and counted.

Beam rows
   32 per parity, allocated in arrival order by full ``beamId``. An extension 1 for a known ``beamId``
   rewrites its row. Only an extension 1 allocates a beam row. A section records the beam row that its
   ``beamId`` has when the section is stored. A section whose ``beamId`` has no row then keeps its
   layer inactive for its REs, even if the beam is loaded later, and is not counted.

Symbol halves
   A U-plane section for a new symbol opens a free half when its section row is found and ``numPrbu``
   is not 0, also when it lies outside the PRB range. A half closes when every mapped layer has
   received up to the last PRB of the range, or when its time-out expires. The time-out expires
   ``RX_TIMEOUT`` x 16 cycles with ``s_axis_tready`` high after the transfer of the section header
   that opened the half, to within one unit. A half is free again once the reader has read its last
   RE from the join buffer, before the symbol's last beat leaves and at most 128 REs ahead of it.
   Runs are stored when a section's payload ends, with the whole PRBs received. A section cut short
   by ``tlast`` keeps the whole PRBs of the beats that arrived (bytes past ``tkeep`` read as zero),
   and its layer's PRB position still moves to the section's declared end.

Antenna enables and gain shifts
   A symbol takes them from its slot's copy when its first RE is read out.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Beam rewritten while a layer uses it
     - The layer keeps the weights it loaded at its last section change or symbol start.
   * - Section row rewritten while the reader uses it
     - The reader reads a row once, one RE before the section starts; a later rewrite is seen at the
       layer's next section change.
   * - Section of slot ``n + 2`` arrives before slot ``n`` has been read out
     - Not supported; slot ``n``'s remaining REs read the new rows.
   * - Join-buffer read and write in one cycle
     - The read is served; the write waits a cycle.
   * - Section-table or weight-table read by the reader and write by the parser in one cycle
     - The read is served; the write waits a cycle.
   * - Output-window write and egress read in one cycle
     - The write is served; the read waits.
   * - Two U-plane messages for one layer and symbol
     - Both are stored when the second starts at or above the first one's end; otherwise the second is
       dropped and counted as ``ORDER``.
   * - Commit while a handshake is in flight
     - The committed set changes at once; the core sees the new set at the next handshake, as a whole.

Resets
------

A core reset alone clears every core table, half, window slot and counter; messages and REs in flight
are lost. The reset leaves the crossing's acknowledge as it is, so the core answers every request of
the ring exactly once. When the reset ends while the request that the core has answered is still up,
the core keeps the set that it took. Otherwise it takes the set of the next request, and
``s_axis_tready`` stays low until then. After a core reset that follows a commit, the core may first
hold the set of the handshake already under way, and takes the committed set with the next one.
``STATUS`` reads 1 only after that. The parser
starts idle and takes the next beat as beat 0 of a new message. The rest of a message cut by the
reset is therefore judged by the rules of beats 0 and 1 like any other message. Unless its first two
beats happen to meet them, it is dropped and counted once as ``UNKNOWN_MSG``. A ring reset
alone returns every ring register to its reset value; the core keeps its copies, and the reset set
arrives with the next handshake and applies from the next slot.
