Greybull-SAV interface
======================

The engine has four streams on ``core_clk``, a register port on ``mgmt_clk``, two resets and the scan ports. This document gives everything that can be seen at those ports, and is the reference that the testbench is written from. The function behind the ports (lookups, tables, codes) is defined in the Greybull-SAV specification, which this document refers to by section title.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 12 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 100 MHz, asynchronous to ``core_clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - management reset, active low
   * - ``desc_valid``
     - in
     - 1
     - core
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - core
     - descriptor ready
   * - ``desc_data``
     - in
     - 97
     - core
     - descriptor
   * - ``verdict_valid``
     - out
     - 1
     - core
     - verdict valid
   * - ``verdict_ready``
     - in
     - 1
     - core
     - verdict ready
   * - ``verdict_data``
     - out
     - 32
     - core
     - verdict
   * - ``lease_valid``
     - in
     - 1
     - core
     - lease event valid
   * - ``lease_ready``
     - out
     - 1
     - core
     - lease event ready
   * - ``lease_data``
     - in
     - 96
     - core
     - lease event
   * - ``ctl_req``
     - in
     - 1
     - mgmt
     - register request
   * - ``ctl_ack``
     - out
     - 1
     - mgmt
     - register acknowledge
   * - ``ctl_write``
     - in
     - 1
     - mgmt
     - 1 for a write, 0 for a read
   * - ``ctl_addr``
     - in
     - 16
     - mgmt
     - register address
   * - ``ctl_wdata``
     - in
     - 32
     - mgmt
     - write data
   * - ``ctl_rdata``
     - out
     - 32
     - mgmt
     - read data, valid while ``ctl_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 17
     - both
     - scan chain outputs

With ``mgmt_clk`` at 100 MHz, ``core_clk`` may run at any frequency from 100 MHz to 1.0 GHz. All inputs are sampled and all outputs are driven on the rising edge of their clock. The three streams use the usual valid/ready rule: a transfer takes place in every cycle where both are high, and a source must hold valid and data until the transfer. The engine never waits for ``desc_valid`` or ``lease_valid`` before raising its ready, and never makes ``verdict_valid`` depend on ``verdict_ready``.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - key: the source address. An IPv4 source is the address with bits ``[63:32]`` zero; an IPv6 source is its /64 prefix.
   * - ``[83:64]``
     - tag, returned with the verdict
   * - ``[96:84]``
     - flow ID (0 to 8,191)

The engine can take one descriptor a cycle. Verdicts may leave in any order, so the tag identifies them. A tag must not be reused while a descriptor with that tag is in the engine; the engine does not check this.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[19:0]``
     - tag of the descriptor
   * - ``[25:20]``
     - SAV group from the flow-map entry, or 0 when that entry is uncorrectable
   * - ``[26]``
     - pass: 1 when the packet may be forwarded (codes 0 to 2)
   * - ``[29:27]``
     - result code, below
   * - ``[30]``
     - corrected: a single-bit error was corrected in the flow-map word or in either entry of the host bucket that this lookup read
   * - ``[31]``
     - uncorrectable: the flow-map word or either entry of the host bucket that this lookup read had an uncorrectable error

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``PASS_HOST``
     - an entry of the host bucket holds the key and the modem
   * - 1
     - ``PASS_RANGE``
     - host miss, and the key lies in a range of the group's active list
   * - 2
     - ``PASS_UNVERIFIED``
     - the flow-map entry does not ask for verification
   * - 3
     - ``DROP_FLOW``
     - the flow-map entry is not valid
   * - 4
     - ``DROP_FAMILY``
     - the key's family (IPv4 or IPv6) is not allowed for the flow
   * - 5
     - ``DROP_NO_MATCH``
     - host miss, and either range search is off for the flow or no range holds the key
   * - 6
     - ``DROP_ECC``
     - the flow-map word is uncorrectable, or the host bucket has an uncorrectable entry and no entry matches without error

Code 7 is not produced. The lookup that yields each code is given in the specification, section Lookup.

Every descriptor accepted after the table clear gets exactly one verdict, unless a core reset discards it. The engine sustains at least 500 verdicts per 1,000 cycles with a quarter of the descriptors going to range search, with ``verdict_ready`` held high.

Lease event
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - key
   * - ``[75:64]``
     - modem index
   * - ``[93:76]``
     - lease data, stored with the host entry
   * - ``[95:94]``
     - operation: ``01`` add, ``10`` delete, ``00`` and ``11`` are errors

The learn unit performs one event or one control command at a time, in the order it takes them; between a lease event and a control command the order is free. An event is taken when ``lease_ready`` is high, which it is while the learn unit is idle. The write of a lease event is in its bank before ``lease_ready`` is next high, so a lookup accepted from then on sees it. The outcome of each operation, on the bucket that the key hashes to:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - operation
     - bucket
     - outcome
   * - add
     - an entry without an uncorrectable error is valid and holds the key
     - that entry is replaced by (key, modem, lease data); counted in ``CNT_ADDED``
   * - add
     - otherwise, an entry has an uncorrectable error
     - refused, counted in ``CNT_REFUSED``, logged with reason ``ECC``
   * - add
     - otherwise, an entry is not valid
     - the first such entry (entry 0 before entry 1) is written; counted in ``CNT_ADDED``
   * - add
     - otherwise (both entries valid with other keys)
     - refused, counted in ``CNT_REFUSED``, logged with reason ``FULL``
   * - delete
     - an entry without an uncorrectable error is valid and holds both the key and the modem
     - that entry is written as all zero (not valid); counted in ``CNT_DELETED``
   * - delete
     - otherwise, an entry has an uncorrectable error
     - refused, counted in ``CNT_REFUSED``, logged with reason ``ECC``
   * - delete
     - otherwise
     - nothing is written; counted in ``CNT_DELETE_MISS``
   * - ``00`` or ``11``
     - not read
     - counted in ``CNT_BAD_OP``, logged with reason ``BAD_OP``

Where a control write has stored the key (for a delete, the key and the modem) in both entries, entry 0 is the one replaced or deleted and entry 1 is left as it is. Otherwise an add never leaves two valid entries with one key. A delete that names the right key with another modem leaves the entry in place. Whenever one entry of a bucket is written, the other entry is written back with exactly the bits that were read, check bits included, so that a damaged entry stays visibly damaged. A single-bit error in the entry that is written is removed, since the new entry is encoded afresh.

Register port
-------------

The register port uses a four-phase handshake on ``mgmt_clk``:

1. The host raises ``ctl_req`` with ``ctl_write``, ``ctl_addr`` and ``ctl_wdata`` and holds all four until it sees ``ctl_ack``.
2. The engine performs the access and raises ``ctl_ack``. After a read, ``ctl_rdata`` is valid while ``ctl_ack`` is high.
3. The host lowers ``ctl_req``.
4. The engine lowers ``ctl_ack``. A new request may be raised in the next cycle.

The engine takes a request only while it is out of reset, the table clear has ended and the core half of the port is idle, so ``ctl_ack`` can be many cycles away. A write to ``COMMAND`` is acknowledged only when the command is complete (a table write has been accepted by its bank, a read has returned), so a read that follows the acknowledgement of a write sees the new contents. When the port is ready, a transfer to a plain register is acknowledged within 8 ``mgmt_clk`` cycles of ``ctl_req``, with ``core_clk`` at 1.0 GHz, most of them spent in the two synchronizers.

Registers
~~~~~~~~~

Addresses are word addresses and every bit of ``ctl_addr`` is decoded. A read of an address not listed returns 0, and a write there has no effect. Every register write takes effect the same number of ``core_clk`` cycles after the core half takes the request. All registers are 0 after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - address
     - name
     - access
     - content
   * - ``0x0000``
     - ``STATUS``
     - RO, W
     - ``[0]`` ready (table clear ended), ``[1]`` learn unit busy, ``[2]`` commit drain pending, ``[3]`` log valid, ``[4]`` log overrun, ``[5]`` command error (sticky). A write of any value clears bit 5.
   * - ``0x0001``
     - ``COMMAND``
     - W
     - ``[31:28]`` opcode, ``[27:0]`` operand; reads 0
   * - ``0x0002`` to ``0x0005``
     - ``STAGE0`` to ``STAGE3``
     - RW
     - staging words, bits ``[31:0]`` to ``[127:96]`` of the 128-bit staging value
   * - ``0x0006`` to ``0x0009``
     - ``READBACK0`` to ``READBACK3``
     - RO
     - result of the last read command, bits ``[31:0]`` to ``[127:96]``
   * - ``0x0010``
     - ``CNT_PASS``
     - RO, W
     - verdicts sent with pass set
   * - ``0x0011``
     - ``CNT_DROP``
     - RO, W
     - verdicts sent with pass clear
   * - ``0x0012``
     - ``CNT_CORRECTED``
     - RO, W
     - verdicts sent with bit 30 set
   * - ``0x0013``
     - ``CNT_UNCORRECTABLE``
     - RO, W
     - verdicts sent with bit 31 set
   * - ``0x0014``
     - ``CNT_ADDED``
     - RO, W
     - lease adds performed
   * - ``0x0015``
     - ``CNT_DELETED``
     - RO, W
     - lease deletes performed
   * - ``0x0016``
     - ``CNT_REFUSED``
     - RO, W
     - lease adds and deletes refused
   * - ``0x0017``
     - ``CNT_BAD_OP``
     - RO, W
     - lease events with a spare operation code
   * - ``0x0018``
     - ``CNT_DELETE_MISS``
     - RO, W
     - lease deletes that found no matching entry
   * - ``0x0020``
     - ``LOG_INFO``
     - RO, W
     - ``[0]`` valid, ``[1]`` overrun, ``[3:2]`` reason (1 ``FULL``, 2 ``ECC``, 3 ``BAD_OP``), ``[5:4]`` operation, ``[17:6]`` modem. A write of any value clears valid and overrun.
   * - ``0x0021``
     - ``LOG_KEY_LO``
     - RO
     - key ``[31:0]`` of the logged event
   * - ``0x0022``
     - ``LOG_KEY_HI``
     - RO
     - key ``[63:32]`` of the logged event
   * - ``0x0023``
     - ``LOG_DATA``
     - RO
     - ``[17:0]`` lease data of the logged event

Counters are 32 bits wide, wrap, count the event in the cycle it happens, and are cleared by a write of any value. A counter write and an event in the same cycle leave the counter at 0. A verdict counts when it is transferred at the verdict port.

The log holds the first refused or bad lease event after it was last cleared. A later one while the log is valid sets only the overrun bit (it is still counted). A write to ``LOG_INFO`` clears only the valid and overrun bits; the other fields keep the old event until the next one is logged. An event logged in the same cycle as that write is kept as the first event after the clear.

Commands
~~~~~~~~

A write to ``COMMAND`` starts one table command, which is acknowledged when it is complete.

.. list-table::
   :header-rows: 1
   :widths: 6 20 24 50

   * - op
     - name
     - operand
     - action
   * - 1
     - ``FLOW_WRITE``
     - ``[12:0]`` flow ID
     - writes ``STAGE0`` as the flow-map entry, with check bits computed
   * - 2
     - ``FLOW_WRITE_RAW``
     - ``[12:0]`` flow ID
     - writes ``STAGE0`` as the data and ``STAGE1[6:0]`` as the check bits
   * - 3
     - ``FLOW_READ``
     - ``[12:0]`` flow ID
     - ``READBACK0`` gets the stored data and ``READBACK1[6:0]`` the stored check bits, uncorrected; the rest of ``READBACK`` is 0
   * - 4
     - ``HOST_WRITE``
     - ``[10:0]`` bucket, ``[11]`` entry
     - writes staging bits ``[119:0]`` as the entry's data, with check bits computed; the other entry is written back as read
   * - 5
     - ``HOST_WRITE_RAW``
     - as ``HOST_WRITE``
     - writes the 128 staging bits as the entry, ``[127:120]`` being its check bits; the other entry is written back as read
   * - 6
     - ``HOST_READ``
     - as ``HOST_WRITE``
     - ``READBACK`` gets the stored 128-bit entry, uncorrected
   * - 7
     - ``RANGE_WRITE``
     - ``[5:0]`` group, ``[9:6]`` word
     - writes the 128 staging bits (low key ``[63:0]``, high key ``[127:64]``) to that word of the group's shadow list
   * - 8
     - ``RANGE_READ``
     - ``[5:0]`` group, ``[9:6]`` word, ``[10]`` list select
     - ``READBACK`` gets that word of list 0 or 1 of the group
   * - 9
     - ``COMMIT``
     - ``[5:0]`` group, ``[20:16]`` length
     - sets the length of the group's shadow list (a value over 16 is taken as 16) and makes it the active list
   * - 10
     - ``GROUP_READ``
     - ``[5:0]`` group
     - ``READBACK0`` gets ``[0]`` active list select, ``[5:1]`` length of list 0, ``[10:6]`` length of list 1; the rest of ``READBACK`` is 0

Operand bits not listed are ignored. Any other opcode does nothing, sets ``STATUS[5]`` and is acknowledged. The bucket number is the hash of the key (see the specification, section Hash); control writes of host entries are not refused for an uncorrectable entry, which is how software repairs a bucket. The shadow list of a group is the list whose select differs from the active select.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a lookup and a lease or control write on one table word
     - the lookup reads the whole old word or the whole new word; which one is free
   * - a lookup's range search and a ``COMMIT`` of its group
     - the search reads the group's active select and length once, when it starts, and reads only that list. A ``RANGE_WRITE`` or ``COMMIT`` issued after a ``COMMIT`` waits (``STATUS[2]``) until every search that started before that commit has ended, so a search never sees a list change under it.
   * - a control read command and a lease write on one word
     - the read returns the word before or after the write; which one is free
   * - a lease event and a control command
     - performed one at a time; which goes first is free
   * - two lease events on one bucket
     - performed in the order they were taken
   * - a control write followed by a control read of the same word
     - the read returns the written word
   * - two or more requesters (both lanes, the learn unit, the control port) on one bank in one cycle
     - one is served and the others are refused and reissued inside the engine; no request is refused more than once, and none of this is visible at the ports except as latency

Resets
------

Each reset is asserted and released through a two-stage synchronizer in its own clock domain, so it acts at the third edge of that clock. The minimum assertion is 8 ``core_clk`` cycles for ``core_rst_n`` and 4 ``mgmt_clk`` cycles for ``mgmt_rst_n``; the reasons are given in the specification, section Resets.

``core_rst_n`` alone:

- Every descriptor and lease event in the engine is discarded without a verdict, including those taken up to three cycles after ``core_rst_n`` falls. ``desc_ready``, ``lease_ready`` and ``verdict_valid`` are low from the third ``core_clk`` edge after ``core_rst_n`` falls. A verdict transferred before the third edge is valid.
- All core registers, counters, the log, the staging and readback registers and the group table (active select 0, both lengths 0) return to 0.
- When the reset is released, the learn unit clears every word of the 20 banks to zero, which is a valid, empty codeword. This takes 2,048 cycles. The register port takes requests again only when the clear has ended, and ``desc_ready`` and ``lease_ready`` rise at the 2,052nd ``core_clk`` edge after ``core_rst_n`` rises.
- A register transfer that the management half had taken before the reset, and whose ``ctl_req`` is still high when the clear ends, is performed again after the clear. If it had not been acknowledged, it is acknowledged then, and a read returns the contents after the clear. A transfer already acknowledged keeps ``ctl_ack`` high and its read data, and a write is performed again with the fields taken at the request. A write can thus take effect twice.

``mgmt_rst_n`` alone:

- ``ctl_ack`` is low from the third ``mgmt_clk`` edge after ``mgmt_rst_n`` falls, and the transfer in progress is abandoned. If its command had not yet reached the learn unit or a bank, it is dropped; otherwise it completes inside the engine and its acknowledgement is discarded. A ``RANGE_WRITE`` or ``COMMIT`` that waits for the commit drain has not reached the learn unit.
- The core's lookups, lease events and registers are not affected.
- After the reset is released, the port takes a new request once the core half reports that it is idle. A host that holds ``ctl_req`` high through the reset has it taken again as a new transfer.

Both resets together act as both alone. No port takes a transfer while the logic behind it is in reset.
