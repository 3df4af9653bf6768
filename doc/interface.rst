Delphinium-MMU interface
========================

Delphinium-MMU translates intermediate physical addresses (IPA) of a confidential realm into physical addresses (PA) for the four cores of one cluster. A core names a 4 KB IPA page, a VMID, a plane and an access type. The unit answers with PA bits 43:12, the page's memory attributes and the merged permissions of the primary tree and of the plane's auxiliary tree, or with a fault. Translations are cached in a TLB, a permission cache and a walk cache, and misses are resolved by a walker that reads 64-bit descriptors over the descriptor channel. Software manages realm contexts and invalidation through an AHB-Lite slave on the fabric clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz (1.111 ns). Every port except the AHB-Lite port is sampled on its rising edge.
   * - ``hclk``
     - in
     - Fabric clock, 450 MHz (2.222 ns), asynchronous to ``clk``. The AHB-Lite port is sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core-domain reset, active low. Asserted asynchronously, released inside the unit through a two-flop synchronizer.
   * - ``ahb_hresetn``
     - in
     - Fabric-domain reset, active low, asserted and released on an ``hclk`` edge as AMBA requires.

Either domain can be reset while the other runs. The behaviour of each reset is given in `Reset behaviour`_.

Core request port
-----------------

There are four identical request ports, ``core0_`` to ``core3_``. A request is transferred in a cycle in which ``coreN_req_valid`` and ``coreN_req_ready`` are both high. Once a core raises valid it must hold valid and the payload stable until the transfer. The unit never takes a transfer while ``rst_n`` is low or while the arrays are being cleared after a core reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``coreN_req_valid``
     - in
     - 1
     - Request present
   * - ``coreN_req_ready``
     - out
     - 1
     - Unit can take a request. Driven by a register.
   * - ``coreN_req_id``
     - in
     - 4
     - Request tag, returned with the response. The unit does not require tags to be unique.
   * - ``coreN_req_ipa``
     - in
     - 36
     - IPA[47:12], the page to translate
   * - ``coreN_req_vmid``
     - in
     - 16
     - VMID of the realm
   * - ``coreN_req_plane``
     - in
     - 2
     - Plane of the realm (0 to 3)
   * - ``coreN_req_access``
     - in
     - 2
     - Access type, see `Access types`_

Core response port
------------------

A response is transferred in a cycle in which ``coreN_rsp_valid`` and ``coreN_rsp_ready`` are both high. Every response output is driven by a register, and valid and payload stay stable until the transfer. Responses of one core may return in any order and are matched to requests by ID. Each accepted request receives exactly one response.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``coreN_rsp_valid``
     - out
     - 1
     - Response present
   * - ``coreN_rsp_ready``
     - in
     - 1
     - Core takes the response
   * - ``coreN_rsp_id``
     - out
     - 4
     - ID of the request
   * - ``coreN_rsp_pa``
     - out
     - 32
     - PA[43:12]. Zero when the fault code is not zero.
   * - ``coreN_rsp_attr``
     - out
     - 8
     - Memory attributes from the primary page descriptor. Zero on a fault.
   * - ``coreN_rsp_perm``
     - out
     - 3
     - Merged permission, bit 0 read, bit 1 write, bit 2 execute. Zero on a fault.
   * - ``coreN_rsp_fault``
     - out
     - 2
     - 0 none, 1 translation, 2 permission, 3 tree synchronization

Access types
------------

.. list-table::
   :header-rows: 1

   * - ``access``
     - Access
     - Permission needed
   * - 0
     - read
     - read
   * - 1
     - write
     - write
   * - 2
     - execute
     - execute
   * - 3
     - read-modify-write
     - read and write

Descriptor channel
------------------

The walker reads 64-bit descriptors from the cluster cache. A read request is transferred when ``desc_req_valid`` and ``desc_req_ready`` are high, and its response when ``desc_rsp_valid`` and ``desc_rsp_ready`` are high. The request ID is the number of the walk tracker that issued it. Each tracker has at most one read outstanding, so IDs of outstanding reads are distinct, and responses may return in any order. The unit holds ``desc_rsp_ready`` high except during a core reset and the clear that follows it. A response with ``desc_rsp_error`` high ends the walk with a translation fault. The far end of the channel is reset with the core domain, so no response crosses a core reset. Once ``desc_req_valid`` is raised, it stays high with the payload stable until the transfer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``desc_req_valid``
     - out
     - 1
     - Read request present
   * - ``desc_req_ready``
     - in
     - 1
     - Cluster cache takes the request
   * - ``desc_req_addr``
     - out
     - 41
     - PA[43:3] of the descriptor
   * - ``desc_req_id``
     - out
     - 5
     - Tracker number
   * - ``desc_rsp_valid``
     - in
     - 1
     - Response present
   * - ``desc_rsp_ready``
     - out
     - 1
     - Unit takes the response
   * - ``desc_rsp_data``
     - in
     - 64
     - Descriptor
   * - ``desc_rsp_id``
     - in
     - 5
     - ID of the request answered
   * - ``desc_rsp_error``
     - in
     - 1
     - The read failed

AHB-Lite port
-------------

The slave is a 32-bit AHB-Lite slave on ``hclk``. A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high, and it is taken as a 32-bit access to the word at ``ahb_haddr[11:2]``. ``ahb_hsize`` is not decoded. Reads, and writes of every register but ``COMMAND``, complete with zero wait states and an OKAY response. A write of ``COMMAND`` inserts one wait state, in which the opcode is checked, and then completes with OKAY or with the two-cycle ERROR response. Every AHB output is driven by a register. ``ahb_hreadyout`` is high during ``ahb_hresetn``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type. NONSEQ and SEQ start a transfer.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size, not decoded
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the cycle after the address phase
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data

Scan port
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Also holds every clock gate open. Must be low in functional operation.
   * - ``scan_in``
     - in
     - 24
     - Chain inputs
   * - ``scan_out``
     - out
     - 24
     - Chain outputs. Tied low in the RTL, connected by scan insertion.

Register map
------------

Offsets are byte offsets of ``ahb_haddr``. Reads of unlisted offsets return zero, and writes to them are ignored, both with OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000 to 0x01C
     - ``CONTEXT0`` to ``CONTEXT7``
     - RW
     - 0
     - Staging words of a realm context. ``CONTEXTk`` holds bits 32k+31 to 32k of the 256-bit context word.
   * - 0x020
     - ``COMMAND``
     - W, reads 0
     - 0
     - Writing starts a command, see `Commands`_
   * - 0x024
     - ``TARGET``
     - RW
     - 0
     - Bits 15:0 VMID, bits 17:16 plane, bits 29:24 context slot
   * - 0x028
     - ``RANGE_FIRST_LOW``
     - RW
     - 0
     - IPA[43:12] of the first page of a range
   * - 0x02C
     - ``RANGE_FIRST_HIGH``
     - RW
     - 0
     - Bits 3:0 hold IPA[47:44] of the first page
   * - 0x030
     - ``RANGE_LAST_LOW``
     - RW
     - 0
     - IPA[43:12] of the last page of a range (inclusive)
   * - 0x034
     - ``RANGE_LAST_HIGH``
     - RW
     - 0
     - Bits 3:0 hold IPA[47:44] of the last page
   * - 0x038
     - ``STATUS``
     - R
     - see below
     - Bit 0 busy, bit 1 error, bit 2 core domain in reset or clearing
   * - 0x03C
     - ``REVISION``
     - R, revision r1 only
     - 1
     - Reads 1 in revision r1. In revision r0 the offset is unlisted and reads 0. Writes are ignored with OKAY in both.

Unused bits read as zero. ``STATUS.busy`` is set by an accepted ``COMMAND`` write and cleared when the command completes. ``STATUS.error`` is set when a command ends without completing (see `Reset behaviour`_) and cleared by the next accepted ``COMMAND`` write. ``STATUS`` bit 2 follows the core domain's reset and clear state through a synchronizer, so it lags the core domain by up to three ``hclk`` cycles. The core domain's reset state begins at the first rising ``clk`` edge at which ``rst_n`` is low, not at the assertion of ``rst_n``.

Commands
--------

``COMMAND`` bits 2:0 hold the opcode, and bits 31:3 are ignored. A command takes its arguments (``TARGET``, the range registers and, for a commit, the eight staging words) as they stand at the ``COMMAND`` write. While ``STATUS.busy`` is set, writes to ``CONTEXT0`` to ``CONTEXT7``, ``TARGET`` and the range registers are ignored (with OKAY), so the arguments stay stable while the core domain copies them. One command runs at a time.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Effect
   * - 1
     - commit context
     - Writes the staging words into context slot ``TARGET.slot`` and loads the slot's VMID and valid bit into the VMID match array
   * - 2
     - invalidate VMID
     - Removes every TLB, permission-cache and walk-cache entry of ``TARGET.vmid``
   * - 3
     - invalidate plane
     - Removes every TLB and permission-cache entry of ``TARGET.vmid`` and ``TARGET.plane``. The walk cache holds primary-tree descriptors only and is not touched.
   * - 4
     - invalidate range
     - Removes, for ``TARGET.vmid`` and every plane, each TLB entry whose page lies in the range, each permission-cache entry whose 64 KB group overlaps it, and each walk-cache entry whose 2 MB span overlaps it
   * - 5
     - invalidate all
     - Removes every entry of the three arrays
   * - 6
     - invalidate plane range, revision r1 only
     - Removes, for ``TARGET.vmid`` and ``TARGET.plane``, each TLB entry whose page lies in the range and each permission-cache entry whose 64 KB group overlaps it. The walk cache holds primary-tree descriptors only and is not touched.

A ``COMMAND`` write receives an ERROR response and has no effect when the opcode is 0 or 7, or 6 in revision r0, when a command is still busy, or when the core domain is in reset or clearing (``STATUS`` bit 2). A commit does not invalidate. Entries cached from a slot's old contents stay usable until software invalidates them. A commit completes when its slot and VMID entry are written, without waiting for the response queues.

An invalidation is complete when ``STATUS.busy`` reads 0. From then on the unit returns no translation, fault or permission that was obtained, cached or queued before the command was written, for any page, VMID or plane in its scope. In particular, every response that was waiting in a response queue, and every answer of a walk that was in flight, has been taken by its core before busy falls. A core that holds ``rsp_ready`` low therefore delays the completion of an invalidation.

Revisions r0 and r1
-------------------

The frozen design, its ECO and the compact derivative carry revision r0. Revision r1 (level ``delphinium_mmu_r1``) differs from it in the points below, and everything else, ports, timing, latency, throughput, the other commands, reset behaviour and the other registers, is as in r0:

* Opcode 6, invalidate plane range, is accepted. Its scope is that of opcode 4 narrowed to one plane: a TLB entry is removed when its VMID and plane equal ``TARGET.vmid`` and ``TARGET.plane`` and its page lies between ``RANGE_FIRST`` and ``RANGE_LAST`` inclusive; a permission-cache entry is removed when its VMID and plane match and its 64 KB group overlaps the range. Entries of other planes and other VMIDs stay. A range whose first page lies above its last removes nothing, and the command still completes. Opcode 6 removes no walk-cache entry, so a walk after it may still use a primary-tree table descriptor read before the command. Software that changed the primary tree uses opcode 2, 4 or 5.
* A walk tracker is in the command's scope when its VMID and plane equal the target's and its 2 MB span (IPA[47:21]) overlaps the range's spans, by the span compare that opcode 4 uses. The scope is by span and not by page, because a walk of a page outside the range fills the permission cache with the whole 64 KB group of its page, and that group may overlap the range. A tracker in scope answers its cores without filling the TLB or the permission cache, as for the other invalidations.
* Completion is as for the other invalidations: ``STATUS.busy`` falls when the scan of the TLB and permission cache is done, the marked trackers have retired and every response queued before the command has been taken. From then on no lookup in the scope returns a translation or permission obtained before the command was written.
* A range whose first page lies above its last covers no page, for opcode 4 as for opcode 6, and the command removes nothing and marks no tracker. r0 compares 64 KB groups and 2 MB spans for such a range too, so its opcode 4 removes the permission-cache entries of the group, and the walk-cache entries and trackers of the span, that hold both ends. Those removals cost refetches only, and r1 scans such a command with no scope.
* ``REVISION`` at 0x03C reads 1. Software tells the revisions apart by reading it: r0 reads 0 at that offset on every part, since it is unlisted there.

A core reset (``rst_n``) or a fabric reset (``ahb_hresetn``) during opcode 6 behaves as during the other invalidations (see `Reset behaviour`_).

Realm context word
------------------

A context slot holds one 256-bit word. Its VMID and valid bit also live in the VMID match array, which the walker searches. When two valid slots hold the same VMID, the lower-numbered slot is used.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - VMID
   * - 16
     - valid
   * - 31:17
     - reserved, ignored
   * - 39:32
     - primary generation
   * - 63:40
     - reserved, ignored
   * - 95:64
     - primary tree base, PA[43:12]
   * - 96 + 40p + 31 to 96 + 40p
     - auxiliary tree base of plane p, PA[43:12] (p = 0 to 3)
   * - 96 + 40p + 39 to 96 + 40p + 32
     - auxiliary generation of plane p

Translation
-----------

Both trees are radix trees of 4 KB tables of 512 descriptors. Levels 0, 1 and 2 are indexed by IPA[47:39], IPA[38:30] and IPA[29:21]. The primary leaf level (level 3) is indexed by IPA[20:12] and holds one page descriptor per 4 KB page. The auxiliary leaf level is indexed by IPA[20:16] and holds one permission descriptor per 64 KB group of 16 pages. The descriptor address is the table base (PA[43:12]) followed by the index and three zero bits, so ``desc_req_addr`` is ``{base, index}`` with the auxiliary leaf index zero-extended to 9 bits.

.. list-table:: Table descriptor, levels 0 to 2 of both trees
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 1
     - table, must be 1
   * - 11:2
     - ignored
   * - 43:12
     - next table base, PA[43:12]
   * - 63:44
     - ignored

.. list-table:: Page descriptor, primary level 3
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 1
     - page, must be 1
   * - 2
     - read
   * - 3
     - write
   * - 4
     - execute
   * - 11:5
     - ignored
   * - 43:12
     - PA[43:12]
   * - 55:44
     - ignored
   * - 63:56
     - memory attributes

.. list-table:: Permission descriptor, auxiliary leaf
   :header-rows: 1

   * - Bits
     - Field
   * - 3i+2 to 3i
     - permission of page i of the group (i = IPA[15:12]), bit order read, write, execute
   * - 62:48
     - ignored
   * - 63
     - valid

A translation proceeds as follows, and the first fault found ends it.

1. The VMID is looked up in the VMID match array. No valid slot gives a translation fault.
2. The slot's auxiliary generation for the request's plane is compared with its primary generation. A difference gives a tree-synchronization fault.
3. The primary tree is walked from its base. A descriptor that is not valid, a table descriptor whose table bit is 0, a page descriptor whose page bit is 0, or a read that returns an error gives a translation fault.
4. The plane's auxiliary tree is walked to the permission descriptor of the page's group. A read error gives a translation fault. A table descriptor that is not valid or not a table, or a permission descriptor that is not valid, gives the page no auxiliary permission.
5. The merged permission is the AND of the page descriptor's three bits and the page's three auxiliary bits. An access whose needed permission is missing from it gives a permission fault.

Cached entries stand in for steps 1 to 4 as described in the specification. A TLB entry is used only together with a permission-cache entry of the same generation, and the walk cache is used only when its generation equals the slot's current primary generation. Translation and tree-synchronization faults are not cached. A walk that ends in a permission fault caches the translation it read, so a later access of another type to the same page can hit.

Ordering and concurrency
------------------------

The outcome where requests meet on one page or resource is given below. Where the order is said to be free, any order is correct, and a testbench must accept every one.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Responses to requests of one core
     - Order free. Each request receives one response with its own ID.
   * - Several requests to one page, from one core or several, while a walk of that page is in flight
     - They join the walk and receive its result. Order free.
   * - Descriptor responses
     - Order free between trackers
   * - Lookup while its page is being filled
     - Returns the result of the walk that fills it, either from the array or from the walk
   * - Lookup and context commit
     - The commit affects walks that read the slot after the commit's write. A walk in flight may use the old or the new contents of the slot.
   * - Lookup and invalidation
     - Before busy falls, a lookup in scope may return the old or the new translation. After busy falls, only the new one.
   * - Two commands
     - Never concurrent. A ``COMMAND`` write while busy is refused with ERROR.
   * - Staging or argument writes during a command
     - Ignored, with OKAY
   * - Same VMID in two valid slots
     - The lower slot number is used

Reset behaviour
---------------

A core-domain reset (``rst_n`` low) empties the request skid buffers, the lookup pipeline, the response queues and the walker, discards every request and response in flight, and clears the VMID match array, so every context must be committed again. The context words themselves are kept but unused until committed. While ``rst_n`` is low every ``coreN_req_ready`` and ``coreN_rsp_valid`` is low, from the assertion on, and ``desc_req_valid`` and ``desc_rsp_ready`` are low from the first ``clk`` edge of the reset on. After the release the unit clears the valid bit of every TLB, permission-cache and walk-cache entry, which takes at most 540 cycles of ``clk`` (522 in the testbench), and only then raises ``coreN_req_ready`` and ``desc_rsp_ready``, all in the same cycle. A request offered in the first cycle in which ready is high is taken. A command in progress at the core reset ends with ``STATUS.error`` set and busy cleared, and ``COMMAND`` writes are refused while the core domain is in reset or clearing. The AHB side sees a core reset from its first rising ``clk`` edge. While ``clk`` is stopped, ``STATUS`` bit 2 reads 0, ``COMMAND`` writes are accepted, and a command in progress stays busy.

A fabric-domain reset (``ahb_hresetn`` low) resets every AHB register to the values in the register map. The core domain keeps translating. A command in progress is abandoned by the core domain: a commit that has not yet written its slot is dropped, and an invalidation stops at the set it has reached, leaving the sets already cleared clear. ``STATUS`` then reads busy 0 and error 0, also when a command was abandoned, so software repeats a command that was in progress. A ``COMMAND`` write whose wait state is cut by ``ahb_hresetn`` has no effect. A transfer in the first ``hclk`` cycle after the release is taken.
