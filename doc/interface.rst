Edge-shift bias engine interface
================================

The engine takes bitmap words and configuration packets on a 64-bit valid/ready stream from the rasterizer and
gives gray beats and status beats on a 128-bit valid/ready stream to the modulator. Both streams run on ``clk``.
The test access port runs on ``tck``. The method that turns bitmap pixels into gray pixels is specified in
``doc/plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - top
     - core clock, 740.7 ps
   * - ``rst_n``
     - in
     - 1
     - top
     - core reset, active low, asynchronous to ``clk``
   * - ``in_valid``
     - in
     - 1
     - left
     - input word valid
   * - ``in_ready``
     - out
     - 1
     - left
     - input word accepted at this edge when ``in_valid`` is high
   * - ``in_data``
     - in
     - 64
     - left
     - bitmap word or configuration word
   * - ``in_cfg``
     - in
     - 1
     - left
     - the word is a configuration word
   * - ``in_sof``
     - in
     - 1
     - left
     - first bitmap word of a frame
   * - ``in_eof``
     - in
     - 1
     - left
     - last bitmap word of a frame
   * - ``out_valid``
     - out
     - 1
     - right
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - right
     - output beat taken at this edge when ``out_valid`` is high
   * - ``out_data``
     - out
     - 128
     - right
     - 32 gray pixels, or a status beat
   * - ``out_status``
     - out
     - 1
     - right
     - the beat is a status beat
   * - ``out_sol``, ``out_eol``
     - out
     - 1 each
     - right
     - first and last beat of a row
   * - ``out_sof``, ``out_eof``
     - out
     - 1 each
     - right
     - first and last beat of a frame
   * - ``tck``
     - in
     - 1
     - bottom
     - test clock, 10 ns, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - bottom
     - test mode select and test data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - bottom
     - test data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - bottom
     - test access port reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - bottom
     - selects ``tck`` for every register and bypasses the reset synchronizer; 0 in function
   * - ``scan_en``
     - in
     - 1
     - bottom
     - scan shift enable; 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - bottom
     - scan chain ends; ``scan_out`` is low while ``test_mode`` is low

Every output comes straight from a register, except ``in_ready`` and ``out_valid`` which are registers too but
are cleared by the synchronized reset (see Resets). ``out_ready`` drives the output register's hold select and
the skid buffer's write enable directly.

Handshake
---------

A word or beat transfers at a rising edge of ``clk`` at which both valid and ready are high. ``in_valid`` may be
raised whatever ``in_ready`` is, and the rasterizer keeps the word and its flags stable until it transfers.
``out_valid`` never depends on ``out_ready`` in the same cycle. Once raised, ``out_valid`` stays high and the beat
stays stable until it transfers. A core reset is the one exception: it clears ``out_valid`` and drops the beat
(see Resets).

Bitmap words
------------

A bitmap word (``in_cfg`` low) carries 64 pixels of one row: ``in_data[i]`` is pixel ``64 w + i`` of the row, where
``w`` is the word's index in the row (0 to 127). A 1 is a feature and a 0 is background. Rows follow each other
without markers, 128 words a row.

* ``in_sof`` marks word 0 of row 0 of a frame. After reset or BIST, and after each frame, bitmap words are
  discarded until one carries ``in_sof``.
* ``in_eof`` marks the frame's last word. If it is not word 127, the rest of that row is background. A word may
  carry both markers, which makes a frame of one row.
* ``in_sof`` on a word inside a frame is ignored and counted as a marker error: the word is taken as the frame's
  next word.
* ``in_eof`` on a discarded word is counted as a marker error, because the frame that it ends has lost its
  ``in_sof`` word. The word is discarded all the same.

A frame has any number of rows from 1 up. The engine generates six background rows after ``in_eof``, which
complete the windows of the last six rows, and ``in_ready`` is low from the cycle after the ``in_eof`` transfer
while it does.

Output beats
------------

A pixel beat carries 32 gray pixels: ``out_data[4 i + 3 : 4 i]`` is pixel ``32 j + i`` of the row, where ``j`` is
the beat's index (0 to 255). Gray 0 is unexposed and 15 is a full pixel.

.. list-table::
   :header-rows: 1

   * - marker
     - set on
   * - ``out_sol``
     - beat 0 of every row
   * - ``out_eol``
     - beat 255 of every row
   * - ``out_sof``
     - beat 0 of row 0
   * - ``out_eof``
     - beat 255 of the frame's last row

Every input row gives one output row, in order. All markers are low on status beats.

Configuration packets
---------------------

A configuration packet is a header word followed by ``N`` data words, all with ``in_cfg`` high. ``in_sof`` and
``in_eof`` are ignored on configuration words.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - ``[63:60]``
     - opcode: 1 write registers, 2 status request
   * - ``[59:56]``
     - ``N``, the number of data words that follow (0 to 15)
   * - ``[55:48]``
     - first register address
   * - ``[47:16]``
     - reserved, must be 0
   * - ``[15:0]``
     - tag, echoed in the status beat

A write packet writes data word ``k`` to register ``address + k`` of the shadow configuration, as each word
arrives. A status request has ``N = 0`` and only produces a status beat.

Registers
~~~~~~~~~

The registers are 64 bits wide. Bits not listed are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - bits
     - content
     - reset value
   * - 0 to 3
     - ``[8 k + 4 : 8 k]``, k = 0 to 7
     - bias table entry ``8 a + k`` at address ``a``, signed, sixteenths of a pixel
     - 0
   * - 4
     - ``[4:0]``
     - ``off_x``, signed, sixteenths of a pixel
     - 0
   * - 4
     - ``[12:8]``
     - ``off_y``, signed, sixteenths of a pixel
     - 0
   * - 5
     - ``[8 k + 6 : 8 k]``, k = 0 to 7
     - threshold ``t_(k+1)``
     - ``4 (k + 1) - 2``
   * - 6
     - ``[8 k + 6 : 8 k]``, k = 0 to 6
     - threshold ``t_(k+9)``
     - ``4 (k + 9) - 2``

The engine computes with the active configuration. The shadow configuration is copied to the active one when a
word with ``in_sof`` is accepted, so a frame is computed with the configuration that was complete before its
first word. A core reset returns both to their reset values.

Malformed packets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - result
     - case
     - what the engine does
   * - 0
     - well formed
     - writes the registers, or answers the request
   * - 1
     - opcode not 1 or 2, a reserved bit set, or a status request with ``N`` not 0
     - drops the header alone; the next configuration word is read as a header
   * - 2
     - a write with ``N = 0`` or ``address + N > 7``, where ``address + N`` is an integer sum and does not wrap
       (address 255 with ``N = 1`` is out of range)
     - consumes the ``N`` data words and writes none
   * - 3
     - a bitmap word arrives before the ``N`` data words are complete
     - keeps the registers already written; the bitmap word is taken as usual

A status request ignores its address field. A header that fits results 1 and 2 gives result 1. A packet that is
both out of range and cut short by a bitmap word gives result 3 and writes nothing. Every packet, well formed or
not, gives exactly one status beat, after its last word (for result 3, when the bitmap word is accepted). After a
header with result 1 the next configuration word is a packet of its own.

Status beats
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - tag
   * - ``[19:16]``
     - opcode
   * - ``[23:20]``
     - ``N``
   * - ``[31:24]``
     - result, as above
   * - ``[47:32]``
     - frames completed since reset (accepted ``in_eof`` words that end a frame), modulo 65,536
   * - ``[55:48]``
     - malformed packets since reset, saturating at 255
   * - ``[63:56]``
     - marker errors since reset, saturating at 255
   * - ``[71:64]``
     - held output cycles since reset, saturating at 255
   * - ``[127:72]``
     - 0

The counts in bits ``[63:32]`` are those at the moment the beat is queued, after the packet's own result is
counted. A result-3 beat does not count the interrupting bitmap word's own markers. Frames completed counts
``in_eof`` words that end a frame, not discarded words. Malformed packets counts results 1 to 3. Marker errors
are counted as described below. A BIST run leaves the configuration and the counts unchanged.

A held output cycle is a ``clk`` cycle in which ``out_valid`` is high and ``out_ready`` is low. Bits ``[71:64]``
are taken later than the other counts, when the beat is loaded into the output register: the field counts every
held cycle before the first cycle in which the beat is offered on ``out_data``. The cycles in which the beat
itself waits count toward later beats. A beat is loaded only in a cycle in which ``out_valid`` is low or
``out_ready`` is high, so the loading cycle is never a held cycle, and the field never includes the cycle in which
its beat is loaded. The count stops at 255 and does not wrap. A core reset clears it, and ``out_valid`` stays low from the reset
until the first beat, so the first beat after a core reset carries 0. No beat can be loaded in the first cycle
after the reset ends: a status request offered during the reset is taken at the fifth rising edge after
``rst_n`` rises, the first with ``in_ready`` high, and its beat is offered four edges later. A BIST run and a
test access port reset leave the count unchanged, and a beat held at the port during a BIST run counts its
held cycles as usual. Pixel beats are not affected.

Marker errors
~~~~~~~~~~~~~

Bits ``[63:56]`` count the accepted bitmap words whose frame markers cannot be right. From release 1.4 (ECO 2)
two kinds of word are counted:

* a word with ``in_sof`` inside a frame. It is taken as the frame's next word and does not copy the shadow
  configuration.
* a word with ``in_eof`` and without ``in_sof`` that arrives while the engine waits for a frame. It is discarded,
  and it counts as neither a frame nor a frame start.

Releases 1.2 and 1.3 count the first kind only and discard the second without counting it. The count stops at
255 and does not wrap, whichever kind of word reaches the limit. A core reset clears it, and a BIST run or a test
access port reset leaves it unchanged. In the cases below the count stands at ``n`` before the word, and the
table gives what the next status beat carries.

.. list-table::
   :header-rows: 1

   * - word
     - marker errors in the next status beat
   * - the first word accepted after a core reset, with ``in_eof`` and without ``in_sof``
     - 1, since the reset cleared the count
   * - a word with ``in_eof`` and without ``in_sof`` that waits while a frame's six background rows are
       generated and is accepted after them
     - ``n + 1``, since the frame has ended
   * - the first word accepted after a BIST run, with ``in_eof`` and without ``in_sof``
     - ``n + 1``
   * - a word between frames with both ``in_sof`` and ``in_eof``
     - ``n``. The word starts and ends a frame of one row, which counts as a completed frame
   * - a word with ``in_eof`` and without ``in_sof`` that cuts a configuration packet short between frames
     - ``n`` in the packet's result-3 beat, and ``n + 1`` in the beat after it
   * - a configuration word with ``in_eof`` or ``in_sof``
     - ``n``, since markers on configuration words are ignored
   * - a counted word while the count is 255
     - 255

Latency
-------

With ``out_ready`` high and no gap in the input, every pixel leaves at most 14 cycles (32 lanes) or 16 cycles
(16 lanes) after the word that completes its window, and never more than 20. The word that completes the window
of pixel ``x`` of row ``y`` is word ``(x + 6) / 64`` of row ``y + 6``, or the generated background word of that
place. A beat leaves with its last pixel, so under a gap in the input the bound holds from the word that
completes the beat's last pixel. The last beat of a row is the exception: its pixels are computed in slot 0 of
the next row's word 0, or of the flush word for the frame's last row, and the bound for that beat holds from
that word. A bitmap word that is taken while the packet end ahead of it waits for a free status place (see Where
requests meet) waits with it, and its pixels leave at most 16 cycles after it at either lane count. Cycles are
counted between the transfer edges of the word and the beat.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a configuration packet and a frame start
     - a packet whose last word is accepted before the ``in_sof`` word applies to that frame; a later one to the
       next frame. Registers that a packet cut short by the ``in_sof`` word has already written apply to that
       frame. After the background rows ``in_ready`` stays low until the previous frame has left the bias lanes,
       so its last pixels never see the new configuration
   * - a configuration packet inside a frame
     - written to the shadow at once, active from the next frame
   * - a distance read and a write-back
     - never on one address in one cycle: a column is read once a row and written three cycles after its read
   * - a distance read and a write-back on one single-port macro (single-port design)
     - the read takes the macro and the write-back waits one advancing cycle in the hold register, so the column
       is written four advancing cycles after its read, never at the address being read; a stall freezes the held
       write with the pipeline
   * - a BIST request and traffic
     - the run waits until the engine is idle between frames with the pipeline drained. While it is pending,
       ``in_ready`` is low from the acceptance of the ``in_eof`` word; during the run it stays low; afterwards
       the next bitmap word must carry ``in_sof``. A configuration packet that is open when the run starts
       stays open, and its remaining words are taken after the run
   * - a BIST request during a core reset, or one still pending when the reset comes
     - a request pending when the reset comes is lost, and so is one whose Update-DR comes more than about 5
       ``clk`` cycles before ``rst_n`` rises; one within about 5 cycles runs after the reset. For a lost request,
       write the request bit to 0 and then 1 again
   * - a core reset and the test access port
     - the test access port keeps running and keeps its copy of done and the fail map. A run in progress is
       abandoned and done stays low, so an armed copy keeps reading 0 and a new run must be requested. A reset
       within three ``tck`` cycles after done rises can let the copy take done with the reset's all-ones map,
       which reads as a failure
   * - a test access port reset and the core
     - the core keeps running. A ``trst_n`` within about 7 ``clk`` cycles after the Update-DR of a request stops
       the request before the core takes it, and a later one lets the run go ahead; its result is not copied,
       because the request was cleared
   * - status beats and pixel beats
     - a status beat leaves only in a cycle in which no pixel beat is ready, so a status beat never takes the
       port from a ready pixel beat. Under backpressure a status beat that is already offered must transfer
       first. Status beats keep the order of their packets. Their order against pixel beats is otherwise free.
       Besides the beat offered at the port, four status beats can wait, and the input skid buffer holds two
       words, so seven packets can be taken at a stalled port before ``in_ready`` stays low. When four beats
       wait, the words of the next configuration packet are taken up to the word that ends it (a status
       request's header, a write's last data word, or the bitmap word that cuts a packet short), which waits
       until a beat leaves, and ``in_ready`` falls once the input skid buffer fills
   * - two packets back to back
     - each gives its own status beat, in order

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - ports
   * - ``rst_n`` falls
     - two or three ``clk`` edges later ``in_ready`` and ``out_valid`` fall at an edge; the core resets from the
       next edge. A transfer at the last edge with ready or valid high completes normally and belongs to the
       dropped frame. A configuration packet whose last word is taken at those edges gives no status beat.
       ``out_status`` and the four markers are low from the edge after ``out_valid`` falls until the first
       beat is offered
   * - ``rst_n`` rises
     - the core leaves reset after the synchronizer; ``in_ready`` rises at the earliest one cycle later, and the
       first word must carry ``in_sof`` (configuration words are taken at once)
   * - ``trst_n`` falls
     - the test access port is in Test-Logic-Reset at once, with or without ``tck``; ``tdo`` is low

``rst_n`` must stay low for at least four ``clk`` cycles with ``clk`` running.

Test access port
----------------

The test access port follows the state machine and instruction register of IEEE 1149.1, with a 4-bit
instruction register and no boundary-scan register, so EXTEST, SAMPLE and PRELOAD are not implemented. Capture-IR loads ``0001``.
Test-Logic-Reset selects IDCODE. ``tdo`` gives the least significant bit of the selected register in Shift-IR and
Shift-DR and is low otherwise.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - ``0001``
     - 32 bits, ``0x1EB5E001`` (version 1, part ``0xEB5E``, manufacturer field 0 for the chip team to set)
   * - BIST_CTRL
     - ``1000``
     - 1 bit: the BIST request. Capture-DR loads the request, Update-DR writes it
   * - BIST_STATUS
     - ``1001``
     - 21 bits, read only: bit 0 done, bit ``1 + k`` the fail bit of macro ``k``
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit, captures 0

Macros ``k`` = 0 to 11 are the line macros ``u_line0`` to ``u_line11`` and ``k`` = 12 to 19 the distance macros
``u_dist0`` to ``u_dist7``.

A run is requested by an Update-DR of BIST_CTRL that writes 1 while the request is 0. That write also clears the
``tck`` copy of done and the fail map and arms the copy. The core takes the request on the rising edge of its
synchronized copy and clears done. Done rises in the core at the end of a run unless a new request is pending,
and crosses to ``tck``. An armed copy ignores what the synchronizer held before the core took the request, up to the second
``tck`` edge after the Update-DR, and then loads the fail map and done on the first high done and is disarmed.
A 1 in the map is a failed or unfinished macro. A request taken while a run is in progress runs again after it.

BIST_STATUS shows done and the fail map of the last run that the core took after the request: after a rerun the
rerun's, and after a request written as a run ends the run that it requested. It never shows a run that ended
before the request, even one whose done is still crossing to ``tck`` when the request is written, nor one that a
core reset abandoned. ``tck`` may stop after the Update-DR: the copy is loaded within three ``tck`` cycles once
``tck`` runs after the run's end. Reaching Test-Logic-Reset through ``tms`` does not clear the request, the armed
copy or its contents; only ``trst_n`` does.
