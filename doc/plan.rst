Greybull-SAV specification
==========================

Greybull-SAV checks the source address of every upstream packet from the chip's 16 service groups (up to 4,096 modems) before it is forwarded. Each packet arrives as a descriptor with a flow ID, a tag and a 64-bit key, and leaves as a verdict with the same tag. The engine looks the descriptor up in three tables held in 20 SRAM banks: the flow map, the host table and the range lists. The banks surround one crossbar, which joins two lookup lanes, the learn unit and the control port to every bank. The learn unit is the only writer of the tables. It applies DHCP lease events and the writes that software makes through the register port.

The block is one flat ASAP7 level, ``sav``, clocked at 1.0 GHz by ``core_clk``. The register port runs on the 100 MHz ``mgmt_clk``, asynchronous to the core. Ports, registers and the ordering rules seen at the ports are in the Greybull-SAV interface document. This document gives the function, the structure and the derivation of the main sizes.

Lookup
------

A lookup reads the flow map, then the host table, then on a host miss the range list of the flow's group. It stops at the first step that gives a result code:

1. The flow-map word of the flow ID is read and decoded. An uncorrectable word gives ``DROP_ECC``. An entry whose valid bit is clear gives ``DROP_FLOW``. An entry whose verify flag is clear gives ``PASS_UNVERIFIED``.
2. The key is IPv4 when its bits ``[63:32]`` are zero, else IPv6. If the entry's flag for that family is clear, the result is ``DROP_FAMILY``.
3. The host word of the key's bucket is read and both entries are decoded. An entry matches when it is not uncorrectable, its valid bit is set, and its key and modem equal the descriptor's key and the flow entry's modem. A match gives ``PASS_HOST``.
4. With no match, an uncorrectable entry in the bucket gives ``DROP_ECC``, because the damaged entry's key cannot be compared.
5. With no match and the entry's range flag clear, the result is ``DROP_NO_MATCH``.
6. Otherwise the group table entry of the flow's group is read once, giving the active list and its length, and the list is searched as below. A range that holds the key gives ``PASS_RANGE``, else ``DROP_NO_MATCH``.

The verdict carries the group field of the flow-map entry (0 when that word is uncorrectable) and the two ECC status bits, which report every flow-map word and host entry the lookup read, whether or not it decided the result. A lookup decided in step 1 or 2 reads no host word, so its ECC bits report the flow-map word alone.

Range search
~~~~~~~~~~~~

A list holds up to 16 sorted, disjoint ranges in words 0 to length-1. Each word holds a low key and a high key, and a key lies in the range when low <= key <= high, compared as unsigned 64-bit numbers. The search is a binary search with a three-way compare, so it reads at most five words:

.. code-block:: text

   lo = 0; hi = length - 1
   while lo <= hi:
       mid = floor((lo + hi) / 2)
       read word mid
       if key < low:   hi = mid - 1
       elif key > high: lo = mid + 1
       else:           PASS_RANGE
   DROP_NO_MATCH

A list with length 0 gives ``DROP_NO_MATCH`` without a read. Software must keep each list sorted and disjoint; the result for any other list is still the one that the procedure above gives.

Tables
------

.. list-table::
   :header-rows: 1

   * - table
     - macro
     - banks
     - word
     - bank select
     - row
   * - flow map, 8,192 flows
     - ``fakeram7_2048x39``
     - 4 (fm0 to fm3)
     - 32 data + 7 check bits
     - flow ID ``[1:0]``
     - flow ID ``[12:2]``
   * - host table, 2,048 buckets of two entries
     - ``fakeram7_256x256``
     - 8 (hb0 to hb7)
     - two entries of 120 data + 8 check bits
     - hash ``[2:0]``
     - hash ``[10:3]``
   * - range lists, 64 groups of two lists
     - ``fakeram_256x128``
     - 8 (rb0 to rb7)
     - low key ``[63:0]``, high key ``[127:64]``, no check bits
     - (word + list number) mod 8
     - {list number, word ``[3]``}

Flow-map entry, data bits: ``[0]`` valid, ``[12:1]`` modem index, ``[18:13]`` SAV group, ``[19]`` verify, ``[20]`` IPv4 allowed, ``[21]`` IPv6 allowed, ``[22]`` range search on a host miss, ``[31:23]`` spare (stored and read back). The codeword is ``{check[6:0], data[31:0]}``.

Host entry, data bits: ``[0]`` valid, ``[64:1]`` key, ``[76:65]`` modem index, ``[94:77]`` lease data, ``[119:95]`` spare (written as zero by lease events). The entry is ``{check[7:0], data[119:0]}``, entry 0 in word bits ``[127:0]`` and entry 1 in ``[255:128]``.

Range lists: the list number is {group, list select}, seven bits. Word w of list L sits in range bank (w + L) mod 8 at row {L, w ``[3]``}, so a list's 16 words are spread over all eight banks, rotated by the list number. The first probe of a full list (word 7) therefore falls on a different bank for each list.

Group table: 64 entries held in flip-flops, each with the active list select and the lengths of lists 0 and 1 (0 to 16). An epoch bit beside the table changes at every commit.

The macros have no write mask, so a host write always writes both entries of the word. Their read data is valid in the cycle after an access.

Hash
----

The bucket of a key is the low 11 bits of a CRC-16 with polynomial ``0x1021``, initial value ``0xFFFF``, no reflection and no final inversion, fed with the 64 key bits from bit 63 down to bit 0:

.. code-block:: text

   crc = 0xFFFF
   for i = 63 down to 0:
       feedback = crc[15] xor key[i]
       crc = (crc << 1) & 0xFFFF
       if feedback: crc = crc xor 0x1021
   bucket = crc[10:0]; bank = bucket[2:0]; row = bucket[10:3]

SEC-DED codes
-------------

Both codes are extended Hamming codes. For n data bits and k Hamming check bits (32 and 6 for the flow map, 120 and 7 for the host table), codeword positions 1 to n + k are numbered; the powers of two hold the check bits and the other positions hold data bits 0 to n-1 in increasing order (data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9). Check bit i is the XOR of the data bits whose position has bit i set. The last check bit (``check[6]`` or ``check[7]``) is the XOR of all data and Hamming check bits, so that an all-zero word is a valid codeword.

Decoding recomputes the check bits. The syndrome s is the XOR of the stored and recomputed Hamming bits, and p is the XOR of all stored bits:

.. list-table::
   :header-rows: 1

   * - s
     - p
     - result
   * - 0
     - 0
     - clean
   * - 0
     - 1
     - corrected (the overall parity bit was wrong; the data is good)
   * - a check-bit position (a power of two)
     - 1
     - corrected (the data is good)
   * - a data position no larger than n + k
     - 1
     - corrected: the data bit at position s is inverted
   * - larger than n + k
     - 1
     - uncorrectable
   * - not 0
     - 0
     - uncorrectable

Learn unit
----------

The learn unit takes lease events from ``lease_`` and table commands from the control registers, and performs one at a time. When both wait, they are taken in turn. A lease add or delete reads the key's host word, decodes both entries, decides by the table in the interface document, and writes the word back with the changed entry encoded afresh and the other entry exactly as read. Nothing else writes the host table in between, so the read-modify-write cannot race another write. A control host write is a read-modify-write in the same way. Flow-map and range writes are plain writes.

Commit and drain
~~~~~~~~~~~~~~~~

``COMMIT`` writes the shadow list's length into the group table, inverts the group's active select and inverts the epoch bit, all in one cycle. A lane reads a group's entry together with the epoch bit when its range search starts, and counts its running searches by epoch. After a commit the learn unit holds every later ``RANGE_WRITE`` and ``COMMIT`` until no lane has a running search of the old epoch. Lease events and other commands go on meanwhile. A lane counts a search from the cycle it reads the group table, which it does on the return of every host read whose flow has range search on, so a count may stand for one cycle without a search; that only lengthens the hold. The learn unit writes only shadow lists, so a search never reads a word that changes under it. A five-probe search alone takes 35 cycles with four-edge returns and 50 with ``RETURN_STATIONS`` at 3, and longer when the lane's request slot is busy.

Table clear
~~~~~~~~~~~

When the core reset is released, the learn unit drives a row count from 0 to 2,047 to every bank at once, and each bank writes zero to that row (the 256-row banks write row count ``[7:0]``, eight times over). Zero is a valid codeword with the valid bits clear. The clear ends after 2,048 cycles, and only then do the ports take transfers.

Crossbar
--------

Each of the four requesters (lane 0, lane 1, the learn unit and the control port) has a request register and a return register, and each bank has one request station for each requester, an arbiter and a return register. Every bank read has the same latency, so returns never collide at a requester and carry no tag.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - placed
   * - 0
     - request register (table, bank, row, and write for the learn unit)
     - at the requester
   * - 1
     - request station, one per requester
     - beside the bank
   * - 2
     - the macro's input register, driven by the arbiter from the stations
     - inside the macro
   * - 3
     - bank return register, with the served requester's bit
     - beside the bank
   * - 4
     - requester return register, after an AND-OR mux over the banks
     - at the requester

A read returns at edge 4, within the seven-cycle bound. Edges 5 to 7 are spare; a station added for placement is added for every bank. There is no register row in front of the macro.

Arbitration and refusal
~~~~~~~~~~~~~~~~~~~~~~~

A slot count runs from 0 to 3 (the number of requesters less one) and wraps. Every requester and every bank keeps its own copy, cleared by the core reset, so all copies agree. In the cycle where a bank's count is r, requester r owns the bank: its station, if loaded, wins. In other cycles the bank grants its stations in round-robin order, starting after the last round-robin winner (a win in the owner's cycle does not move the pointer). A station that is not granted is dropped, and its requester sees the refusal in its return slot at edge 4.

A request loaded into the request register at the edge where the requester's count becomes c reaches the arbiter while the bank's count is c + 1 (mod 4). A refused request is therefore reloaded at an edge where the requester's count becomes r - 1 (mod 4), so that it arrives in its owner's cycle and wins. No request is refused more than once, and the testbench asserts this. A refused write is reissued in the same way, and the learn unit holds its write data until the write is granted.

Writes come only from the learn unit. Its write data is on one broadcast bus per table, driven from a register that is loaded one cycle before the request and held until the grant, so the data is stable at the macro pins for at least two cycles before the macro's edge. A served write also sets its requester's bit in the bank return register, which is the write's acknowledgement; the data returned with it is the old word and is not used. During the table clear the banks ignore their stations, and a request that meets the clear is refused.

Lanes
-----

A lane holds up to 12 descriptors at once, one in each context. Each context steps through the lookup, issuing one dependent read at a time: the flow-map read, the host read, and up to five range probes. The hash is computed in its own pipeline cycle while the flow read is in flight. Each cycle the lane's scheduler loads its request register from one context that is ready to issue. A refused request is reissued in the requester's own slot and goes first there; other contexts go on issuing in the other slots. Returned words pass a decode stage and a compare stage, and the context then issues its next read or writes its verdict into the lane's verdict queue. The ingress register dispatches each descriptor to a lane with a free context, and the egress merges the lanes' verdict queues in round-robin order into the output register.

Throughput and context count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the target mix a quarter of the descriptors go to range search. A full list takes up to five probes (3.25 reads a descriptor on average: one flow read, one host read and 1.25 range probes per descriptor at five probes per search), so one request slot a cycle gives a lane one verdict every 3.25 cycles at best. With four-edge returns, one decode stage, one compare and decision stage and one scheduling cycle, each dependent read occupies its context for seven cycles, so a descriptor stays in the lane for about 3.25 x 7 + 4 = 27 cycles including dispatch and the verdict queue. One verdict every four cycles then needs 27 / 4 = 6.8 contexts. With all three spare stations in use the stay grows to about 3.25 x 10 + 4 = 37 cycles and 9.2 contexts; refusals and waits for the slot add more. Twelve contexts cover both, so a lane sustains one verdict every four cycles and two lanes give 500 verdicts per 1,000 cycles. The workload run of the testbench measures 595 with four-cycle returns. With seven-cycle returns the lane model of the reference model gives 301 to 335 verdicts per 1,000 cycles a lane at 12 contexts, against 271 to 298 at 10 and 222 to 246 at 8.

The top-level parameter ``RETURN_STATIONS`` adds that many spare stations behind the bank return register of every bank and lengthens the return wait of every requester by the same count, so the request slots are unchanged. It is 0 in the build, and the netlist is then the same as without it. With ``RETURN_STATIONS`` set to 3 every read returns at edge 7, and the workload run of the testbench measures 582 verdicts per 1,000 cycles (2,331 verdicts in its window of 4,000 cycles) with the scoreboard passing. The ``workload-7`` target builds and runs this case and also checks that every return arrives seven edges after its request. The figure is 291 a lane, slightly below the 301 to 335 that the lane model of the reference model gives a lane at 12 contexts, and 13 below the 595 measured with four-cycle returns. Both figures are above the 500 that the interface requires.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - name
     - period (``func``)
     - period (``shift``)
     - source
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - north edge, within 20 um of the northwest corner
   * - ``mgmt_clk``
     - 10 ns
     - 10 ns
     - south edge

In mode ``shift`` ``scan_en`` is 1 and both clocks run at 100 MHz. Flip-flops use synchronous resets, since no ASAP7 scan flip-flop has an asynchronous reset. Clock gates (the kit's ICG cell behind a wrapper) take ``scan_en`` on their test enable.

The control port crosses between the clocks with a four-phase level handshake. The management half registers the request fields and raises a request level; the core half sees it through a two-stage synchronizer, performs the access and raises an acknowledge level with the read data held in a register; the management half sees that through a synchronizer and raises ``ctl_ack``. Both levels fall the same way. The held fields cross as qualified data: they are stable for at least two cycles of the receiving clock before the level that qualifies them arrives. The core half also sends a ready level (out of reset, clear ended, idle) to the management half, which takes a request only while it is high.

Resets
~~~~~~

Each reset enters through a two-stage synchronizer in its own domain. ``mgmt_rst_n`` is also synchronized into ``core_clk``, where it drops a control transfer that has not yet reached the learn unit or a bank and discards the acknowledgement of one that has, and holds the core half's ready level low.

The minimum lengths:

- ``core_rst_n``: 8 ``core_clk`` cycles. A low level must be caught by the first synchronizer stage (one cycle), pass the second (one cycle) and reach every core register through the reset tree (one cycle), and the core must drop its ready level so that the management half cannot take a new request in the gap; 8 cycles leaves margin over these 3.
- ``mgmt_rst_n``: 4 ``mgmt_clk`` cycles (40 ns). The management half needs two cycles to see the reset through its synchronizer and one to clear. In that time the core sees the reset through its own synchronizer (three ``core_clk`` cycles) and lowers its ready level, so that the management half, whose ready synchronizer is cleared by the reset, cannot see a stale ready after it.

A transfer that meets a core reset stays held in the management half and is performed again after the clear. A transfer that meets a management reset is abandoned at the port. The interface document lists what is seen at the ports.

Host table capacity
-------------------

Each key has exactly one two-entry bucket, as the lookup requires, so a third key that hashes to a full bucket cannot be stored and its add is refused, counted and logged. With a uniform hash over 2,048 buckets, the share of refused adds at a given number of hosts follows from the Poisson fill of the buckets. The reference model computes it (``model/capacity.py``), and the table below is its output. Software should treat about 2,000 hosts as the usable capacity; refused hosts fall back to range search when their flow allows it.

.. list-table::
   :header-rows: 1

   * - hosts offered
     - share refused
   * - 600
     - about 1%
   * - 2,048
     - about 10%
   * - 4,096
     - about 27%

Size
----

The plan counts about 45,000 cells at two lanes before timing repair: lanes 24,000, bank logic 5,000, macro hold buffers 1,000 to 3,000, return muxes of the learn unit and the control port 5,000, learn unit 4,000, control 3,000, group table 2,000, ingress and egress 1,000. The number of lanes is set to the value, from 1 to 3, whose first synthesis comes nearest to 50,000 cells. The first synthesis gave the counts below (run sizing-01), so the block has two lanes. A lane came out at about 16,000 cells against the 12,000 planned, and the bank logic at about 13,000 against 5,000, mostly the 3,228 bank return flops and the gates that zero the write data during the table clear. Loading each station row only with its own request, so that every bank keeps its own stations, later raised the count to 57,254 (run flow-04).

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - flip-flops
     - standard-cell area (um2)
   * - 1
     - 39,422
     - 9,791
     - 5,291
   * - 2
     - 54,560
     - 12,736
     - 7,429
   * - 3
     - 71,630
     - 15,704
     - 9,733

Floorplan
---------

The outline is a rectangle 1.25 wide for 1 high, sized for 46% utilization (standard cells and macros over the core) at RTL freeze. The macros take 47,128 um2 (4 x 3,387, 8 x 2,793 and 8 x 1,404). A vertical spine in the middle holds the lanes, the return muxes, the group table and the port registers, with the learn unit and the control port at its south end. Ten banks lie on each side in columns whose pin edges face the spine (orientation MY on the west, R0 on the east). The host banks, with the widest returns, are nearest the spine and the flow-map strips farthest out.

.. list-table::
   :header-rows: 1

   * - column (west half)
     - top row
     - middle row
     - bottom row
   * - D (outermost)
     - fm0, tall strip over the top and middle rows
     -
     - rb3
   * - C
     - fm1, tall strip
     -
     - rb2
   * - B
     - hb3
     - rb0
     - rb1
   * - A (next to the spine)
     - hb0
     - hb1
     - hb2

The east half mirrors the west with fm2, fm3, hb4 to hb7 and rb4 to rb7 in the places of fm1, fm0, hb0 to hb3 and rb0 to rb3. Each column has a 12 um pin channel on its spine side for its bank logic, and macros keep at least 6 um from the die edge. The macros block M1 to M4. M6 is the one horizontal layer that crosses them, and carries the return and write buses to the outer columns. The gaps between rows carry the descriptor wires from the west edge and the verdict wires to the east edge.

The floorplan script derives every coordinate from the macro sizes in their LEF and the outline, so that the order of columns and rows above is the design and the numbers follow the outline. It finds each macro by its master and its instance path (``g_flow[i].u_bank.g_sram.u_sram.u_macro`` for fm\ *i*, and ``g_host`` and ``g_range`` alike). The outline was sized from the measured cell area until RTL freeze and is fixed since (section Outline at RTL freeze).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at the sources of commit 89fa757. That netlist (57,254 cells, 8,484.3 um2 of standard cells, run flow-04) and the macros (47,127.8 um2) fill 46.00% of the core at 1.25 wide for 1 high, which gives the outline below. The floorplan script sets it as given instead of deriving it. After freeze an RTL change needs a reason from a report, a review or a failing test.

.. list-table:: RTL changes after freeze
   :header-rows: 1

   * - change
     - reason
   * - The constant bit 0 of the round-robin mask and the copy of ``s1_below_hi[0]`` in ``s1_above_lo`` are removed. The table clear is registered once in the learn unit instead of in each bank.
     - The sign-off comparison with the RTL on the layout of run route-02 found 378 RTL registers with no partner, because synthesis had removed or merged these flops.
   * - A top-level parameter ``RETURN_STATIONS``, 0 in the build, adds spare stations behind every bank's return register and lengthens every requester's return wait by the same count. At 0 the synthesized netlist is unchanged (56,859 cells, 13,306 flops, 58 clock gates).
     - Review case S3 was covered only by the reference model at seven-cycle reads, and the RTL had no way to run the workload with the spare stations in place.


.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 391.176 x 312.930 um, 122,410.7 um2
   * - core
     - 1.080 um inside the die, 389.016 x 310.770 um, 120,894.5 um2
   * - ``desc_`` pins
     - west edge, y 109.93 to 121.93 um, M4
   * - ``verdict_`` pins
     - east edge, y 109.93 to 121.93 um, M4
   * - ``lease_`` pins
     - south edge, x 161.16 to 195.59 um, M5
   * - ``ctl_``, ``mgmt_clk``, ``mgmt_rst_n`` pins
     - south edge, x 195.59 to 230.02 um, M5
   * - ``core_clk``, ``core_rst_n`` pins
     - north edge, x 0 to 20 um, M5
   * - ``scan_`` pins
     - north edge, x 161.16 to 230.02 um, M5

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - group
     - edge
   * - ``desc_``
     - west, middle band
   * - ``verdict_``
     - east, middle band
   * - ``lease_``, ``ctl_``, ``mgmt_clk``, ``mgmt_rst_n``
     - south, under the spine
   * - ``core_clk``, ``core_rst_n``
     - north, within 20 um of the northwest corner
   * - ``scan_``
     - north, near the spine

The verdict output registers are placed by timing-driven placement and sit in the spine, about 230 um of wire from their pins (228 to 238 um in release 1.2), with a pipeline register in front of them. They sit on ungated leaves, within 50 ps of the mean clock arrival at every corner as the sign-off clock check requires. The 500 ps output budget counts from the mean arrival, and release 1.2's worst output path kept 25.4 ps of setup at SS with 3 or 4 buffers and 243 to 326 um of wire (run measure-01).

The registers are not moved to the pins. Trial t1 moved the 33 registers that drive verdict outputs, each with the buffers between it and its pin, to 8 um inside the east core edge at the height of its pin (x 382.1 um, in the strip beside the outer macro column, east of the row gap's end at 381.57 um). Setup at SS fell to -17.5 ps at placement and to -66.0 ps at the tree stage (1,631 ps of negative slack), all on the registers' D pins. Each register's D input is a skid mux whose enable comes from ``verdict_ready``, which loads 70 registers in the spine, so the input path ran 230 um west from the ``verdict_ready`` pin to that logic and 230 um back east to the moved register, within the 500 ps that the input budget leaves. Release 1.2 kept 34.5 ps on that path. The wire only changed sides, and no buffers were saved.

The descriptor input registers sit 2 to 56 um from their pins with 352 ps of setup at SS, and the lease input registers 52 to 104 um from theirs. The worst lease port path, 26.6 ps at SS, runs from ``lease_data[94]`` through the learn unit's decode to ``cmd_ready`` and passes no input register, so a move would not shorten it, and neither group is moved.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the north edge within 20 um of the northwest corner. Its farthest sinks are the bank logic and macro clock pins of the east end of the lower row gap (rb6, rb7 and their registers), about 530 um of Manhattan distance from the pin, and the learn and control units at the south end of the spine, about 480 um away. Every buffer of the tree above the leaves is an SLVT BUFx16f.

The trunk runs east in the channel above the top row to the spine, then down the spine to 30 um above the south edge, with a stage at most every 100 um and one at each row gap. At each row gap a branch runs east and west along the gap to 30 um inside the core edge, with a stage at most every 100 um. The first stage of each branch sits beside the trunk stage at the gap and takes its input from the same net, so a branch adds one input at the end of the trunk wire and no stage. A trunk or branch stage drives only its own wire and the inputs at its end.

A node is the place of a trunk or branch stage, or one of the two points that divide its incoming wire into thirds. Each tap is fed from the node that reaches it first by a stage model, and among the nodes within 8 ps of that, from the nearest. A node's feeds leave through one splitter placed at the node, whose input is the node's incoming wire, so a feed starts at the depth of the stage beside it rather than one stage below it. A splitter serves at most six feeds. It drives a tap within 60 um directly; a farther feed starts with its own buffer beside the splitter and has a repeater at most every 100 um. A feed to a tap in the spine may run at most one stage east or west and one stage north or south, so no feed runs alongside the trunk or another feed in the spine for more than one stage. Feeds to the outer columns run over the macros, which block only M1 to M4.

The first plan's stage model reads a loaded trunk or branch stage at 31 to 34 ps, where the tree's own global route reads 42 to 52 ps, and it takes no account of a tap's own delay from its input to its latest sink, which ranges from 30 to 86 ps over the taps of the fourth tree, the most for a tap whose clock gate clone drives 27 registers. The feeds are therefore planned a second time on a global route of the first plan's tree, with each node at its measured arrival and each tap with its measured own delay. The second plan is the least bound on the sum of a tap's feed estimate and its own delay that every tap can meet under the limits of six feeds and 200 um of direct wire a node. Taps with the fewest nodes within the bound choose first, each the nearest node that keeps it within the bound, and the bound is found by bisection. The far taps then take long feeds of lightly loaded buffers from early nodes instead of the last loaded stages of a branch: the taps at the east end of the lower row gap, for instance, are fed from the upper row gap. The first plan's splitters and feed buffers are taken out.

Registers and clone clock pins are split into groups of about 270, and each group into taps of at most 12 leaves. A leaf is an SLVT BUFx12f driving about 20 ungated registers, or a clock gate clone. The tap buffer drives its leaves directly, so every register sits two buffers below its tap. Each SRAM clock pin has a BUFx12f leaf beside the pin and a tap of its own, fed like any other tap. The stage builds the trunk, branches, feeds, taps and leaves itself; the tree builder makes only the mgmt_clk tree.

Each of the 58 clock gates is an SLVT ICGx5, cloned once for about every 10 of its registers, and every clone shares the enable and test enable of its gate. A clone is a leaf of the tap nearest its registers.

Every net of the tree above the leaves, the trunk, branch, splitter, feed, tap and delay nets, is routed on M6 and M7 by the global router's clock layer range, in the tree stage and in the routing stage alike. The range applies to nets of type clock, so the leaf nets, which end on register and SRAM clock pins, are typed as signal nets and route on M2 to M7 with the other short nets. The routing stage lists every trunk, branch, splitter and feed net with its wire length on each layer in ``trunk_layers.txt``.

Insertion delay is the latest rising arrival of ``core_clk`` at a sequential sink, and skew is the spread of these latest arrivals over the sequential sinks: the flip-flop clock pins and the SRAM clock pins. A clock gate's clock pin is a pin of the tree and not a sink. Its enable timing is judged by the clock-gating checks of the timing run, and each gate's lead over its own registers is reported beside the skew. The limits apply at SS, and the FF figures are reported beside them.

.. list-table::
   :header-rows: 1

   * - quantity
     - limit at SS
   * - insertion delay
     - 350 ps
   * - skew
     - 80 ps

Balancing
^^^^^^^^^

Taps are balanced after the tree is built, on a global route of the ``core_clk`` tree alone with the platform's layer resistance and capacitance. Each tap is brought up to the latest tap's arrival by a chain of delay stages in front of its buffer. A stage is an SLVT hold buffer of the kit (HB1xp67 to HB4xp67) or an SLVT or LVT BUFx6f, and the chain of least power within 2 ps of the delay is taken, with the hold buffers first and a BUFx6f, where there is one, driving the tap buffer. A stage's delay depends on what it drives. The tree stage's model takes the figures below, measured at SS on the tree of trial t1 with placement parasitics, and the ECO stage takes the BUFx6f column. A BUFx6f stage draws about 4.2 uW on the workload and a hold buffer 1.1 to 1.3 uW, so release 1.2's 643 BUFx6f stages drew 2.71 mW (run measure-01). Release 1.2's BUFx6f chains slowed from FF to SS by 1.57 to 1.75 times (1.63 over all), and the Liberty views give 1.78 to 1.82 for the SLVT hold buffers, so a chain of hold buffers lands up to about 15 ps earlier at FF on the longest chains than a BUFx6f chain of the same delay at SS. LVT slows by 7 to 9% more than SLVT, and RVT by about twice as much, which is why RVT is not used in the tree.

.. list-table:: Delay of a stage at SS in the tree stage's model
   :header-rows: 1

   * - stage
     - into a hold buffer
     - into a BUFx6f
     - into the tap buffer
   * - HB4xp67, SLVT
     - 54.5 ps
     - 58.0 ps
     - 66.3 ps
   * - HB3xp67, SLVT
     - 43.0 ps
     - 47.0 ps
     - 56.1 ps
   * - HB2xp67, SLVT
     - 31.0 ps
     - 36.6 ps
     - 43.7 ps
   * - HB1xp67, SLVT
     - 21.2 ps
     - 25.8 ps
     - 33.0 ps
   * - BUFx6f, SLVT
     - 16.5 ps
     - 17.6 ps
     - 19.7 ps
   * - BUFx6f, LVT
     - 21.5 ps
     - 22.9 ps
     - 22.5 ps

A tap that needs 15 ps of delay or more first takes an LVT tap buffer, LVT leaves and LVT clock gate clones, each about 5 ps slower at SS and about a fifth lower in internal power than SLVT, and its chain is then set for what is left. The latest taps keep SLVT and with it the target. Two trim passes follow, each on a fresh route of the tree, and each moves a tap's planned delay by half of what it still misses. Of the three passes, the one with the least overshoot of the target, then the least spread of the taps' latest arrivals, is kept. The trims seldom win. A tap's chain of another kind can measure up to 14 ps off the model, and taps on one splitter load each other, so a tap 10 ps early after the balance can land 15 ps late after a trim. In run signoff-14 the balance left the taps' latest arrivals 21.5 ps apart, from 339.6 to 361.1 ps against a target of 354.7 ps, the trims 26.8 and 24.2 ps with the latest tap at 367.3 and 366.4 ps, and the balance was kept. The ECO stage's balance on the extraction then trims by single stages (below). Trunk, branch, splitter, feed, tap and delay buffers and their nets are dont_touch, so repair keeps them.

The platform keeps every xp cell out of synthesis and repair to ease congestion. The kit's hold buffers are let back in for two uses only, as SLVT delay stages in the tree and as RVT cells in hold repair (section Scan chains).

The estimate holds on M6 and M7 and not below. A fit of the extracted capacitance and resistance of each trunk, branch, splitter and feed net to its wire length on each layer gives the values below, on the extraction of release 1.0's routed database (77 nets, most of their wire on M4 and M5) and on that of the routing trial of the fourth tree (171 nets, 98% of their wire on M6 and M7, run clock-05). On M7 the extraction is within 2% of the estimate. On M6 it reads the capacitance at 89% and the resistance at 125% of the estimate, so the wire's delay within about 12% of it. On M4 and M5 it reads the capacitance at 68% to 75% of the estimate, which is why the balance of release 1.0, made on the estimate with the trunk held on M6 and M7 by a spacing rule, no longer held once the routing stage put most of that wire on M4 and M5. The tree of the routing trial read 381.8 ps of insertion at SS on the extraction, against 381.7 ps at its tree stage.

.. list-table:: Clock wire per layer, estimate and extraction
   :header-rows: 1

   * - layer
     - resistance, estimate
     - resistance, extracted
     - capacitance, estimate
     - capacitance, extracted
   * - M4, M5
     - 20.3, 19.3 ohm/um
     - 18.6, 19.3 ohm/um
     - 0.189, 0.172 fF/um
     - 0.128 fF/um
   * - M6
     - 11.9 ohm/um
     - 14.9 ohm/um
     - 0.176 fF/um
     - 0.157 fF/um
   * - M7
     - 12.5 ohm/um
     - 12.6 ohm/um
     - 0.147 fF/um
     - 0.149 fF/um

The ECO stage balances the taps again on the extraction of the routed wires, before its repair (``flow/clock_balance.tcl``). It takes each tap as it would arrive without its delay chain and makes the latest of these the target. A tap more than 3 ps from the target is trimmed with the fewest changes: BUFx6f stages laid in front of it, stages taken out from its side, or its buffer's threshold voltage changed. It lays no hold buffer, because one laid in front of a tap buffer drives that buffer's large input over the wire to it: in run signoff-14 an HB2xp67 counted at 36.6 ps read 61.7 ps on the extraction and made the insertion 378.5 ps at SS. Each stage is counted at its own master's delay into a BUFx6f, scaled by the ratio of its chain's measured delay to the chain's nominal one. With the tree on M6 and M7 in both stages, the step trims and does not rebuild the chains.

Insertion budget
^^^^^^^^^^^^^^^^

The budget follows the path to the latest registers, those of rb7 below the last branch stage east of the lower row gap. Each row is the arrival added by one buffer and the wire it drives, at SS with the 5% late derate of the timing run, on the global route of the tree stage before balancing (run clock-05). The Liberty delay of an SLVT BUFx16f is 21.6 ps at 3 fF and 29.0 ps at 20 fF at SS before derating, and a 90 um wire on M6 or M7 with a few inputs at its end adds 10 to 15 ps.

.. list-table:: Insertion budget to the registers of rb7
   :header-rows: 1

   * - stage
     - wire driven
     - arrival added
     - arrival
   * - port and input wire
     -
     - 12.8 ps
     - 12.8 ps
   * - root at the pin
     - 88 um east, M6
     - 41.3 ps
     - 54.1 ps
   * - trunk, top channel
     - 88 um east to the spine, M6
     - 44.6 ps
     - 98.7 ps
   * - trunk, spine
     - 94 um south to the upper row gap, M7
     - 50.5 ps
     - 149.2 ps
   * - trunk, upper row gap
     - 96 um south to the lower row gap, M7
     - 52.3 ps
     - 201.5 ps
   * - branch, lower row gap
     - 83 um east, M6
     - 45.7 ps
     - 247.2 ps
   * - branch
     - 83 um east, M6
     - 39.2 ps
     - 286.4 ps
   * - splitter at the branch's end
     - 6 um to the tap
     - 25.0 ps
     - 311.4 ps
   * - tap buffer, 9 leaves
     - 30 um
     - 29.3 ps
     - 340.7 ps
   * - clock gate clone
     - 10 registers
     - 32.0 ps
     - 372.7 ps

The budget does not close. The path has nine buffers, and the tree cannot reach 530 um and fan out to 13,300 sinks with fewer: six stages cover the distance at no more than 100 um each, and the splitter, tap and leaf give a fan-out of 6, 12 and 10 to 20. The inputs along the trunk wires (the next stage, the branch stages and the splitters) raise the trunk stages to 41 to 52 ps, where a stage that drives only its wire and the next stage costs 29 to 35 ps. With the feeds planned a second time on measured arrivals, the fifth tree reads 362.0 ps and 41.6 ps at SS after the ECO stage's balance on its routing trial (run clock-06), and 364.5 ps and 36.2 ps on the final extraction of release 1.2, against 369.3 ps and 34.0 ps for release 1.1's tree. The earlier attempts are recorded in the run records.

Lines from the root
^^^^^^^^^^^^^^^^^^^

A line is a chain of SLVT BUFx16f stages that drives only its own wire and the next stage, from the end of the root's wire along the channel and down to a hub at a group of far taps, where splitters feed the taps. Its budget was set up from measured stage delays before it was built (run clock-07), and it misses the 325 ps that would leave 25 ps of the limit for the routed wires and the ECO stage's balance, so the tree has no lines. The stage delays below are measured on the extraction of release 1.1's routed database at SS with the late derate (``scripts/chain_delay.tcl``). A chain stage is a feed buffer of release 1.1 that drives only its wire and the next feed buffer.

.. list-table:: Stage delays at SS on release 1.1's extraction
   :header-rows: 1

   * - stage
     - wire
     - delay
   * - trunk stage with inputs along its wire (next stage, splitters at the thirds, branch stages)
     - 84 to 98 um
     - 36.6 to 54.3 ps
   * - chain stage, one BUFx16f at the end (16 stages)
     - 80 to 90 um
     - 27.2 to 43.0 ps, 32.4 ps mean (0.381 ps/um)
   * - chain stage, one BUFx16f at the end (9 stages)
     - 90 to 100 um
     - 28.9 to 46.8 ps, 34.8 ps mean (0.365 ps/um)
   * - splitter with six feed buffers beside it (7 stages)
     - under 10 um
     - 27.0 to 30.7 ps
   * - splitter driving four to six taps directly (8 stages)
     - 39 to 62 um
     - 32.3 to 42.1 ps

An input added at the end of a stage's wire costs about 1.4 ps, the step between trunk stages 1 and 2 of release 1.1 once their wire lengths are allowed for. The Liberty slope of the driver alone (0.8 ps for 2.34 fF) leaves out the wire's resistance, 1.0 to 1.3 kohm over 88 um. The latest taps that a line would serve are those at the east end of the lower row gap, about 432 um from the fork, among them tap 122 of release 1.1 with 71.5 ps from its input to its latest register.

.. list-table:: Line budget to the latest register, east end of the lower row gap, at mean stage delays
   :header-rows: 1

   * - stage
     - wire driven
     - arrival added
     - arrival
   * - port and input wire
     - 6 um to the root
     - 11.3 ps
     - 11.3 ps
   * - root at the pin
     - 88 um east on M6, with trunk stage 1, its splitter and one line stage at the end
     - 38.0 ps
     - 49.3 ps
   * - five line stages
     - 432 um, 86 um each, east along the channel on M6 and south on M7
     - 162.0 ps
     - 211.3 ps
   * - slower edge from the loaded root into the first line stage
     -
     - 2.0 ps
     - 213.3 ps
   * - four line stages at the top of the spine, where the lines to the spine's hubs leave
     -
     - 5.6 ps
     - 218.9 ps
   * - three more splitters at the hub
     -
     - 4.2 ps
     - 223.1 ps
   * - splitter at the hub
     - up to six taps within 60 um, at most 200 um of wire
     - 42.0 ps
     - 265.1 ps
   * - tap buffer, clock gate clone and registers (tap 122)
     - as placed
     - 71.5 ps
     - 336.6 ps

At mean stage delays the line misses 325 ps by 11.6 ps. Insertion is set by the latest of the lines and not by a mean, and the latest of six five-stage lines drawn from the measured stages reads about 173 ps in place of 162.0 ps. A hub splitter may drive six taps at up to 60 um, and release 1.1 has one splitter at 62.1 ps for a tap 60.3 um away. With those figures the path comes to about 368 ps. With no input at any fork or hub beyond the next stage, the same path would still read 11.3 + 36.6 + 162.0 + 42.0 + 71.5 = 323.4 ps, so the line misses the budget on its wire and fan-out stages alone. The figure that decides it is the delay per um of a BUFx16f chain on M6 and M7, 0.365 to 0.381 ps/um at 80 to 100 um a stage, which puts 162 ps on the 432 um from the fork to the hub before the 113.5 ps of the splitter, tap and clone below it.

A wire of lower resistance is the lever that this budget leaves. M6 and M7 take only the widths of the kit's width table, 0.032, 0.16, 0.288, 0.416 and 0.544 um. Three chains of six SLVT BUFx16f stages, driven from the root's net and run along the north and east edges, were routed into release 1.1's routed database with no marker and extracted (run wire-01, ``scripts/wire_probe.tcl``).

.. list-table:: Chain stages at SS, stages 4 to 6 of each chain
   :header-rows: 1

   * - wire
     - stage length
     - stage delay
     - per micrometre
   * - minimum width
     - 93.6 um
     - 29.3 to 29.5 ps
     - 0.313 to 0.315 ps/um
   * - 0.16 um, 0.064 um spacing
     - 93.6 um
     - 29.3 to 30.2 ps
     - 0.313 to 0.322 ps/um
   * - 0.16 um, 0.064 um spacing
     - 112.0 to 112.3 um
     - 32.7 to 33.1 ps
     - 0.291 to 0.295 ps/um

The wide wire did not reach the extraction. The probe's wires are 0.16 um wide in its database, but the extraction gives them the resistance and capacitance of minimum-width wire (1164 ohm and 7.96 fF for 93 um of M7, against 1163 ohm and 7.91 fF at 0.032 um), so the probe compares stage lengths and not widths. The 7% per micrometre at 112 um comes from the longer stage, which spreads the buffer's own delay over more wire, and holds at minimum width as well.

The probe's chains are faster than release 1.1's because they run alone. Release 1.1's chain stages are feed buffers, and the router lays feeds that leave the same part of the trunk in the same direction on adjacent M6 or M7 tracks. The 25 stages measured in run clock-07 carry 5.9 fF of coupling capacitance on average (0 to 18.4 fF, nearly all of it to other feeds), which the timing counts as capacitance to ground, so their wire reads 0.137 fF/um against 0.084 fF/um for the probe's minimum-width chain, whose stages 4 to 6 carry none. A stage gains about 1.0 ps for each fF of coupling. With the coupling of those 25 nets taken out of release 1.1's extraction and each input held at the probe's transition of 26.1 ps, the stages read 27.6 ps at 85.0 um (0.325 ps/um) and 29.0 ps at 95.4 um (0.304 ps/um), on the probe's own slope of 29.4 ps at 94.4 um and 0.19 ps for each further micrometre (run wire-02). Layers, vias, routed length, input transition, load and driver differ by under 0.5 ps a stage.

A line that keeps clear of other long clock wires on M6 and M7 is therefore the lever, by a spacing rule on the line nets or by tracks set apart from the trunk and from the other lines. Without coupling a stage of 86.4 um reads 0.322 ps/um, by the probe's slope and by a fit to release 1.1's decoupled stages alike, so the five line stages take 0.322 ps/um times 432 um, 139.1 ps in place of 162.0 ps, and the budget at mean stage delays comes to 313.7 ps, 11.3 ps under the gate.

.. list-table:: Line budget with lines clear of other clock wires, at mean stage delays
   :header-rows: 1

   * - stage
     - wire driven
     - arrival added
     - arrival
   * - port and input wire
     - 6 um to the root
     - 11.3 ps
     - 11.3 ps
   * - root at the pin
     - 88 um east on M6, with trunk stage 1, its splitter and one line stage at the end
     - 38.0 ps
     - 49.3 ps
   * - five line stages, clear of other clock wires
     - 432 um, 86 um each, at 0.322 ps/um
     - 139.1 ps
     - 188.4 ps
   * - slower edge from the loaded root into the first line stage
     -
     - 2.0 ps
     - 190.4 ps
   * - four line stages at the top of the spine, where the lines to the spine's hubs leave
     -
     - 5.6 ps
     - 196.0 ps
   * - three more splitters at the hub
     -
     - 4.2 ps
     - 200.2 ps
   * - splitter at the hub
     - up to six taps within 60 um, at most 200 um of wire
     - 42.0 ps
     - 242.2 ps
   * - tap buffer, clock gate clone and registers (tap 122)
     - as placed
     - 71.5 ps
     - 313.7 ps

Without coupling the stages spread from 25.7 to 31.1 ps, and the latest of six lines drawn from them reads about 142 ps. With the slowest hub splitter of release 1.1 (62.1 ps) the path then comes to about 337 ps, under the limit and over the gate. No line net with a spacing rule has been routed in this flow, and in run wire-01 one net with a non-default rule was routed on M2 for 92 um, outside the clock layer range.

Scan chains
~~~~~~~~~~~

The block has 17 scan chains, each from its ``scan_in`` pin to its ``scan_out`` pin on the north edge near the spine, with a buffer at each pin. Chains 0 to 15 hold the ``core_clk`` flops, cut into 16 strips of equal count from west to east (825 or 826 flops), and chain 16 holds the 91 ``mgmt_clk`` flops. A synchronizer's first stage is always followed by its second stage, so no chain ends on a first stage.

The scan stage stitches the chains by location after placement, down the west half of each strip and back up the east half. Once the taps are balanced, the tree stage stitches each core chain again in the order of the tree (``flow/scan_order.tcl``). A chain keeps its flops and visits them one tap at a time, first the taps whose flops lie mostly in the west half of the strip from north to south, then the others from south to north. Within a tap it goes leaf by leaf, from the leaf with the latest clock arrival at SS to the earliest, so that a hop inside a tap never captures later than it launches, and within a leaf in the direction of the pass.

.. list-table:: Scan hops of release 1.2 in shift mode at FF (run measure-01)
   :header-rows: 1

   * - hop between flops
     - hops
     - hold buffers
     - worst hold slack without them
   * - on one leaf
     - 5,472
     - 148
     - 9.7 ps
   * - on two leaves of one tap
     - 4,335
     - 1,703
     - -0.6 ps
   * - on two taps
     - 3,482
     - 5,167
     - -47.4 ps
   * - any, capture no later than launch
     - 1,195
     - 10
     - 15.1 ps
   * - between a flop and a scan port
     - 17
     - 20
     - -32.4 ps

A scan flop (SDFHx1, LVT) has 31 to 33 ps from clock to QN at FF and an SI hold time of -2.7 to 5.2 ps, so a hop whose capture clock is no later than its launch keeps 15 ps or more without a buffer. Stitched again on the trees of runs trial-02 and signoff-14, from the placement that gives 3,482 tap crossings and 4,307 crossings between the leaves of one tap in the scan stage's order, the chains cross taps 349 times and leaves of one tap 1,397 times, with 27% more wire between flops (49,954 um against 39,445 um), and the tree stage's hold repair lays 234 and 250 buffers where release 1.2's laid 4,822.

Hold repair in every stage may use the kit's RVT hold buffers (HB1xp67 to HB4xp67) as well as BUFx2. An HB4xp67 gives about 43 to 50 ps at FF on a scan input, three BUFx2 worth, at 1.4 times the area of one The same cell adds 88 to 112 ps at SS, where a BUFx2 adds 33 to 35 ps, so each hold repair keeps 15 ps of setup slack at SS (``-setup_margin 15``), the floor that a recovery may spend down to.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails under the standard-cell rows and an M9 mesh over the whole block, fed from block pins on M9. M8 straps lie only over the SRAM columns, where they join the macros' M4 supply pins to M9 through via stacks; over the cell rows the rails reach M9 directly by stacks from M2, because a stack from a rail cannot pass an M8 strap of the other net. The core sits 1.08 um inside the die so that the rails along the south edge keep their vias. The static drop limit is 3% a rail, counting 3.0 mW for each 256x256 macro, 1.8 mW for each 256x128 and 2.0 mW for each 2048x39.

Routing and ECO
~~~~~~~~~~~~~~~

Signals route on M2 to M7 and the clock tree above the leaves on M6 and M7. The routing stage must end with no marker. Where the detailed route leaves a marker against a shape of the grid, the shape is kept out by the layer's spacing and the marker's signal nets are routed again, because a route of such a net alone puts its via back in the same place. In run clock-06 this was the access via of a scan-enable net on a flop's M2 strap, 14 nm above the M3 landing of a VSS stack where M3 needs 18 nm. The second route runs in a session of its own on the saved database (``flow/route_fill.tcl``), which also fills the rows. Run in the same session as the first, as in the closing run signoff-12, it kept the via and left two markers. In a session of its own on the same database it ended with no marker after five passes, at three threads in run signoff-13 and at twelve in the whole run of release 1.2, which wrote the same database.

The ECO stage and its hold pass keep the wires of every net that they do not change and route the changed nets incrementally, so that the clock balance measured on the extraction holds after the route. A kept net also loses its wire when it meets a pin in a gcell that holds none of the pin's access points. The detailed router works in windows of seven gcells, which its second and third passes shift by two and five gcells. These offsets are taken from where both stops occurred and not from the router's source. The routing stage can leave a pin's wire in two parts that meet on a window edge, with the pin's access points on one side and only the pin's end on the other. When a pass of the incremental route rips that net up in the window that holds the end, it finds no access point there and stops with DRT-1231 ("pin does not have access point"). Runs clock-05 and clock-06 stopped so at the scan inputs of bank flops whose M2 straps end 2 nm past a third-pass window edge. On run clock-06's database 24 such nets were found, all on the scan-input and scan-enable straps of SDFHx1 flops, and with them rerouted the route passed without DRT-1231 (run eco-07); in release 1.2 the ECO stage rerouted 25 such nets and its hold pass 9, and both routes converged to no marker on their own. When the incremental route still stops, it is resumed in a fresh session on the nets of its markers (``flow/eco_resume.tcl``), and a route of every signal net is the last fallback.

Power and area
~~~~~~~~~~~~~~

Sign-off's power is that of the workload run at TT on the final netlist with its extraction. It counts each macro at its Liberty power plus the stated power of its kind, so of release 1.2's 132.4 mW, 102.9 mW are macros (56.5 mW from their views and 46.4 mW stated) and 29.4 mW standard cells (``scripts/power_classes.py``, run measure-01). The macros' share is fixed by the workload, and the cells are what the layout can change.

.. list-table:: Cell power of release 1.2 by class, workload at TT (run measure-01)
   :header-rows: 1

   * - class
     - cells
     - power
   * - clock tree (trunk to leaves, delay stages and SRAM leaves)
     - 1,255
     - 12.27 mW, of which delay stages 2.71 mW, leaves 4.12 mW and tap buffers 2.74 mW
   * - registers
     - 13,306
     - 9.98 mW
   * - logic
     - 37,850
     - 2.91 mW
   * - placement, wire and slew repair buffers
     - 8,385
     - 2.54 mW
   * - clock gates
     - 744
     - 1.18 mW
   * - hold buffers
     - 8,509
     - 0.41 mW
   * - port buffers
     - 332
     - 0.13 mW
   * - all cells
     - 70,381
     - 29.43 mW

Recovery budget
^^^^^^^^^^^^^^^

The recovery after release 1.2 aims at 3,500 hold buffers or fewer, 65,000 routed cells or fewer and 128.0 mW or less, that is 4.4 mW less cell power, while setup keeps 15 ps at SS, hold 5 ps at FF, insertion 364.5 ps at most and the SLVT share 8.6% at most. The setup floor is judged at sign-off, after the ECO stage has repaired to 18 ps on its own extraction. Each measure is costed from the tables of runs measure-01 and measure-02 and from the trials, and only a figure measured on a build counts against a target.

.. list-table::
   :header-rows: 1

   * - measure
     - basis
     - cells
     - power
   * - scan chains in the order of the tree, and the kit's HB cells in hold repair (section Scan chains)
     - 7,038 hold buffers on scan hops (run measure-01); at the tree stage of run signoff-14 hops between taps fall from 3,482 to 349 and hold repair from 4,822 buffers to 250
     - -4,572 at the tree stage
     - -0.2 mW (0.41 mW for 8,509 buffers)
   * - delay stages of SLVT hold buffers at the tree stage (section Balancing)
     - 465 BUFx6f stages at 4.2 uW (1.95 mW) fall to 160 hold-buffer stages, 0.45 mW on the estimate of signoff-14's global route; the ECO stage's trim still lays BUFx6f (178 in release 1.2, 166 in signoff-14)
     - -305
     - -1.5 mW
   * - LVT tap buffers, leaves and clones below the 94 taps of signoff-14 that need 15 ps or more
     - 0.2 x 3.36 mW of leaf and tap-buffer internal power x 94/145 taps
     -
     - -0.4 mW
   * - size and threshold voltage recovery on the global routes, down to 25 ps of setup at SS
     - trial-02: 20,230 cells resized in 35 minutes for 0.61 mW of estimate, and setup left at +6.4 ps at SS on the global route
     - 0, not taken
     - -0.6 mW, not taken
   * - verdict output registers at their pins (section Pins)
     - trial-01: setup -66.0 ps at the tree stage, wire moved into the ``verdict_ready`` input path
     - 0, dropped
     - 0, dropped
   * - clock gating of idle registers in the RTL (run measure-02)
     - 1,710 flops of the group table, the control registers and counters, and the verdict queues load on their own conditions, which are off on almost every cycle of the workload
     - about +190 clock gate clones, fewer hold muxes
     - -2.2 to -2.8 mW, not taken

On paper the measures taken leave 8,509 - 4,572 = 3,937 hold buffers before the later stages, over the target by 437, and 70,381 - 4,572 - 305 = 65,504 routed cells, over by 504. Both rest on the later stages laying fewer buffers than release 1.2's 405 on the global route, 994 in the ECO stage and 5 in the hold pass, which the scan order makes likely but no table predicts. The power rows taken sum to about 2.1 mW, to about 27.3 mW of cells and 130.2 mW. On the global route of signoff-14 the cells read 26.87 mW by estimate against 29.22 mW for release 1.2 at the same point (run trial-02), a measured saving of 2.35 mW and about 130.0 mW in all, 2.0 mW over the target, before the ECO stage's trims. Power recovery would take another 0.6 mW, but it left setup on the global route under the ECO stage's own repair margin, at a cost of 35 minutes a run, and a second attempt at a larger margin was not made. The delay stages that remain removable within the skew limit (139 of 643 in release 1.2) would save about 0.1 mW as hold buffers and cost hold repair between taps, and are not removed.

What is left is the registers, whose 9.98 mW is almost all internal power at their clock pins, and the clock tree, whose leaves drive the 5,768 flops that are clocked every cycle. Gating the idle registers is the lever for both, and it is a change to the RTL, which is frozen. It is in scope for a power target only when the registers' clock power is the largest class of the power table, the physical measures cannot reach the target on paper, and the table is the change's reason. The registers' clock power is the power at their clock pins, 8.31 mW in run measure-02, while the clock tree after the physical measures comes to about 9.8 mW on the estimate of signoff-14's global route, clock gates apart. The first condition is therefore not met, the change is not made, and the measured power is reported as the best figure against 128.0 mW. Run measure-02 gives the change's cost if the condition is met later: 2.2 to 2.8 mW for 1,710 flops, with the locked testbench unchanged, mutants and coverage at their bars, equivalence and the seven-cycle workload.

Run signoff-14, the closing run of the recovery, measured 1,619 hold buffers by the floorplan note's count against 8,509, 10,305 repair buffers against 17,209, and 27.02 mW of cells and 129.95 mW in sign-off's power item against 29.43 and 132.36 mW. Its clock insertion, 378.5 ps at SS, broke the 364.5 ps kept from release 1.2 (section Balancing), so it is not a release.

Verification
------------

The reference model (``model/``) implements the function of this document at transaction level, and its generator writes the lookup vectors in ``tests/cases/``. The self-checking testbench (``tb/``) is written from the interface document and checks every verdict by tag against its own model of the tables. It has twelve runs:

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - back-to-back descriptors, a quarter on five-probe searches, lease events behind; prints ``verdicts_per_kcycle`` over a 4,000-cycle window; also the power workload
   * - ``random``
     - random flows, families, hosts and ranges with lease churn, counters and the log
   * - ``commit``
     - rewrites and commits during searches, a storm of back-to-back commits, commits in all 64 groups, the drain
   * - ``ecc``
     - single and double errors by raw writes, refusals with reason ``ECC``, deletes beside a damaged entry, replacement, wrong-modem deletes
   * - ``contention``
     - both lanes, the learn unit and the control port on one flow bank and one host bank
   * - ``fill``
     - colliding keys, ``FULL`` refusals, the log, its overrun and its clear, spare operation codes
   * - ``backpressure``
     - ``verdict_ready`` low at random and for long stalls, gaps on both input streams
   * - ``ctlorder``
     - every register and command, unmapped addresses, write-then-read of every table
   * - ``reset_core``
     - core reset at minimum length in traffic and during transfers, the held transfer, the first access after the clear
   * - ``reset_mgmt``
     - management reset at minimum length in every ``mgmt_clk`` cycle of a write and a read, during the clear and in traffic
   * - ``reset_both``
     - both resets together from power-up and at random offsets
   * - ``vectors``
     - the model's vectors and counters

The project's own checks add a four-state reset simulation in Icarus (``make xcheck``), in which no control output is unknown once each reset has acted, and a shift through every scan chain of the stitched netlist (``make scan-shift``). Each must fail on a bad input. CI runs the failing reset simulation (``make xcheck-bad``), while the failing shift (``make scan-shift-bad``) needs a stitched netlist and was run by hand (runs scan-shift-01 and scan-shift-02). The shift simulation has no delay in the clock tree, so it gives each flip-flop model a clock-to-output delay of 100 ps; without it, a flop behind a longer delay chain takes its neighbour's new bit in the simulation, which the hold checks of the shift mode rule out on silicon (run scan-shift-02).

Four mutants of the first draw cannot change anything that this document defines at the ports, so no test can catch them: the test enable of one return-register clock gate inverted (the register then loads every cycle, but the lane reads it only after a grant), a lost reset of one entry of a lane's issue record (every reader checks the valid bits first, and the entry is refilled one cycle after reset), an extra load of a context's bucket (it reloads the hash of the same key), and round-robin arbitration in one host bank turned into fixed priority (the owner's cycle still bounds every request to one refusal, so only latency changes). The immediate assertions in the RTL check their rule only after reset; in a simulation that starts from random register values they can fire in the first cycles, before the synchronized reset reaches them.
