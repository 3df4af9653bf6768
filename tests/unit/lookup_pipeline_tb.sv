`timescale 1ps/100fs

module lookup_pipeline_tb;

    localparam int CORES = 4;

    typedef struct packed {
        logic [7:0]  generation;
        logic [2:0]  perm;
        logic [7:0]  attr;
        logic [31:0] pa;
    } translation_t;

    typedef struct packed {
        logic [7:0]  generation;
        logic [47:0] auxiliary;
    } permission_t;

    typedef struct packed {
        logic [3:0]  id;
        logic [15:0] vmid;
        logic [1:0]  plane;
        logic [35:0] page;
        logic [1:0]  access;
    } request_t;

    typedef struct {
        request_t    request;
        int          accepted;
        bit          predicted;
        bit          hit;
        bit          known;
        logic [44:0] response;
        bit          perm_hit;
        logic [55:0] perm_entry;
    } flight_t;

    typedef struct {
        int          core;
        request_t    request;
        int          due;
    } miss_t;

    logic clk = 1'b0;
    always #555.5 clk = ~clk;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    logic reset = 1'b1;
    logic core_clearing = 1'b1;

    logic        req_valid [CORES];
    logic        req_ready [CORES];
    logic [3:0]  req_id [CORES];
    logic [35:0] req_ipa [CORES];
    logic [15:0] req_vmid [CORES];
    logic [1:0]  req_plane [CORES];
    logic [1:0]  req_access [CORES];
    logic        rsp_valid [CORES];
    logic        rsp_ready [CORES];
    logic [3:0]  rsp_id [CORES];
    logic [31:0] rsp_pa [CORES];
    logic [7:0]  rsp_attr [CORES];
    logic [2:0]  rsp_perm [CORES];
    logic [1:0]  rsp_fault [CORES];

    logic        s4_valid;
    logic [15:0] s4_vmid;
    logic [1:0]  s4_plane;
    logic [35:0] s4_page;
    logic        s5_miss;
    logic [1:0]  s5_core;
    logic [3:0]  s5_id;
    logic [1:0]  s5_access;
    logic [15:0] s5_vmid;
    logic [1:0]  s5_plane;
    logic [35:0] s5_page;
    logic        s5_perm_hit;
    logic [55:0] s5_perm_entry;
    logic [5:0]  miss_table_free;
    logic        fill_valid = 1'b0;
    logic [15:0] fill_vmid = '0;
    logic [1:0]  fill_plane = '0;
    logic [35:0] fill_page = '0;
    logic [50:0] fill_tlb_data = '0;
    logic        fill_perm_valid = 1'b0;
    logic [55:0] fill_perm_data = '0;
    logic        fill_ready;
    logic        fill_done;
    logic        answer_valid = 1'b0;
    logic [1:0]  answer_core = '0;
    logic [3:0]  answer_id = '0;
    logic [31:0] answer_pa = '0;
    logic [7:0]  answer_attr = '0;
    logic [2:0]  answer_perm = '0;
    logic [1:0]  answer_fault = '0;
    logic        scan_start = 1'b0;
    logic [2:0]  scope_kind = 3'd5;
    logic [15:0] scope_vmid = '0;
    logic [1:0]  scope_plane = '0;
    logic [35:0] scope_first = '0;
    logic [35:0] scope_last = '0;
    logic        scan_abort = 1'b0;
    logic        mark_trackers = 1'b0;
    logic        array_scan_done;
    logic        drain_snapshot = 1'b0;
    logic [3:0]  drain_busy;

    lookup_pipeline dut (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (1'b0),
        .core_clearing      (core_clearing),
        .core0_req_valid  (req_valid[0]),
        .core0_req_ready  (req_ready[0]),
        .core0_req_id     (req_id[0]),
        .core0_req_ipa    (req_ipa[0]),
        .core0_req_vmid   (req_vmid[0]),
        .core0_req_plane  (req_plane[0]),
        .core0_req_access (req_access[0]),
        .core0_rsp_valid  (rsp_valid[0]),
        .core0_rsp_ready  (rsp_ready[0]),
        .core0_rsp_id     (rsp_id[0]),
        .core0_rsp_pa     (rsp_pa[0]),
        .core0_rsp_attr   (rsp_attr[0]),
        .core0_rsp_perm   (rsp_perm[0]),
        .core0_rsp_fault  (rsp_fault[0]),
        .core1_req_valid  (req_valid[1]),
        .core1_req_ready  (req_ready[1]),
        .core1_req_id     (req_id[1]),
        .core1_req_ipa    (req_ipa[1]),
        .core1_req_vmid   (req_vmid[1]),
        .core1_req_plane  (req_plane[1]),
        .core1_req_access (req_access[1]),
        .core1_rsp_valid  (rsp_valid[1]),
        .core1_rsp_ready  (rsp_ready[1]),
        .core1_rsp_id     (rsp_id[1]),
        .core1_rsp_pa     (rsp_pa[1]),
        .core1_rsp_attr   (rsp_attr[1]),
        .core1_rsp_perm   (rsp_perm[1]),
        .core1_rsp_fault  (rsp_fault[1]),
        .core2_req_valid  (req_valid[2]),
        .core2_req_ready  (req_ready[2]),
        .core2_req_id     (req_id[2]),
        .core2_req_ipa    (req_ipa[2]),
        .core2_req_vmid   (req_vmid[2]),
        .core2_req_plane  (req_plane[2]),
        .core2_req_access (req_access[2]),
        .core2_rsp_valid  (rsp_valid[2]),
        .core2_rsp_ready  (rsp_ready[2]),
        .core2_rsp_id     (rsp_id[2]),
        .core2_rsp_pa     (rsp_pa[2]),
        .core2_rsp_attr   (rsp_attr[2]),
        .core2_rsp_perm   (rsp_perm[2]),
        .core2_rsp_fault  (rsp_fault[2]),
        .core3_req_valid  (req_valid[3]),
        .core3_req_ready  (req_ready[3]),
        .core3_req_id     (req_id[3]),
        .core3_req_ipa    (req_ipa[3]),
        .core3_req_vmid   (req_vmid[3]),
        .core3_req_plane  (req_plane[3]),
        .core3_req_access (req_access[3]),
        .core3_rsp_valid  (rsp_valid[3]),
        .core3_rsp_ready  (rsp_ready[3]),
        .core3_rsp_id     (rsp_id[3]),
        .core3_rsp_pa     (rsp_pa[3]),
        .core3_rsp_attr   (rsp_attr[3]),
        .core3_rsp_perm   (rsp_perm[3]),
        .core3_rsp_fault  (rsp_fault[3]),
        .s4_valid           (s4_valid),
        .s4_vmid            (s4_vmid),
        .s4_plane           (s4_plane),
        .s4_page            (s4_page),
        .s5_miss            (s5_miss),
        .s5_core            (s5_core),
        .s5_id              (s5_id),
        .s5_access          (s5_access),
        .s5_vmid            (s5_vmid),
        .s5_plane           (s5_plane),
        .s5_page            (s5_page),
        .s5_perm_hit        (s5_perm_hit),
        .s5_perm_entry      (s5_perm_entry),
        .miss_table_free    (miss_table_free),
        .fill_valid         (fill_valid),
        .fill_vmid          (fill_vmid),
        .fill_plane         (fill_plane),
        .fill_page          (fill_page),
        .fill_tlb_data      (fill_tlb_data),
        .fill_perm_valid    (fill_perm_valid),
        .fill_perm_data     (fill_perm_data),
        .fill_ready         (fill_ready),
        .fill_done          (fill_done),
        .answer_valid       (answer_valid),
        .answer_core        (answer_core),
        .answer_id          (answer_id),
        .answer_pa          (answer_pa),
        .answer_attr        (answer_attr),
        .answer_perm        (answer_perm),
        .answer_fault       (answer_fault),
        .scan_start         (scan_start),
        .scope_kind         (scope_kind),
        .scope_vmid         (scope_vmid),
        .scope_plane        (scope_plane),
        .scope_first        (scope_first),
        .scope_last         (scope_last),
        .scan_abort         (scan_abort),
        .mark_trackers      (mark_trackers),
        .array_scan_done    (array_scan_done),
        .drain_snapshot     (drain_snapshot),
        .drain_busy         (drain_busy)
    );

    // checks
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL cycle %0d: %s", cycle, what);
        end
    endtask

    int errors = 0;

    function automatic void error(input string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
    endfunction

    // reference contents of the arrays
    translation_t tlb_model [logic [53:0]];
    permission_t  perm_model [logic [49:0]];

    function automatic logic [53:0] page_key(input request_t r);
        return {r.vmid, r.plane, r.page};
    endfunction

    function automatic logic [49:0] group_key(input request_t r);
        return {r.vmid, r.plane, r.page[35:4]};
    endfunction

    function automatic bit allowed(input logic [2:0] merged, input logic [1:0] access);
        case (access)
            2'd0: return merged[0];
            2'd1: return merged[1];
            2'd2: return merged[2];
            default: return merged[0] & merged[1];
        endcase
    endfunction

    function automatic bit predict(input request_t r, output logic [44:0] response);
        translation_t t;
        permission_t p;
        logic [2:0] merged;
        response = '0;
        if (!tlb_model.exists(page_key(r)) || !perm_model.exists(group_key(r))) return 0;
        t = tlb_model[page_key(r)];
        p = perm_model[group_key(r)];
        if (t.generation != p.generation) return 0;
        merged = t.perm & p.auxiliary[3*r.page[3:0] +: 3];
        if (allowed(merged, r.access)) begin
            response = {2'd0, merged, t.attr, t.pa};
        end else begin
            response = {2'd2, 43'd0};
        end
        return 1;
    endfunction

    // core drivers and monitors
    request_t pending [CORES][$];
    flight_t  flight [int];
    bit       hold_response [CORES];
    int       accepted_count [CORES];
    int       first_ready [CORES];
    int       latency_last [CORES];
    int       latency_max = 0;
    int       hits_seen = 0;
    int       misses_seen = 0;
    int       outcome [logic [53:0]];
    int       id_next [CORES];

    task automatic send(input int core, input logic [15:0] vmid, input logic [1:0] plane, input logic [35:0] page, input logic [1:0] access);
        request_t r;
        r.id = id_next[core][3:0];
        id_next[core]++;
        r.vmid = vmid;
        r.plane = plane;
        r.page = page;
        r.access = access;
        pending[core].push_back(r);
    endtask

    always @(negedge clk) begin
        for (int c = 0; c < CORES; c++) begin
            if (pending[c].size() != 0) begin
                req_valid[c] <= 1'b1;
                req_id[c] <= pending[c][0].id;
                req_vmid[c] <= pending[c][0].vmid;
                req_plane[c] <= pending[c][0].plane;
                req_ipa[c] <= pending[c][0].page;
                req_access[c] <= pending[c][0].access;
            end else begin
                req_valid[c] <= 1'b0;
                req_id[c] <= 'x;
                req_vmid[c] <= 'x;
                req_plane[c] <= 'x;
                req_ipa[c] <= 'x;
                req_access[c] <= 'x;
            end
            rsp_ready[c] <= !hold_response[c];
        end
    end

    always @(posedge clk) begin
        for (int c = 0; c < CORES; c++) begin
            if ((reset || core_clearing) && req_ready[c]) error($sformatf("core %0d ready during reset or clearing", c));
            if (!reset && !core_clearing && req_ready[c] && first_ready[c] < 0) first_ready[c] = cycle;
            if (req_valid[c] && req_ready[c]) begin
                automatic flight_t f;
                automatic int key = c * 16 + int'(pending[c][0].id);
                if (flight.exists(key)) error($sformatf("core %0d id %0d reused while in flight", c, pending[c][0].id));
                f.request = pending[c].pop_front();
                f.accepted = cycle;
                f.predicted = 0;
                f.known = 0;
                flight[key] = f;
                accepted_count[c]++;
            end
            if (rsp_valid[c] && rsp_ready[c]) begin
                automatic int key = c * 16 + int'(rsp_id[c]);
                automatic logic [44:0] seen = {rsp_fault[c], rsp_perm[c], rsp_attr[c], rsp_pa[c]};
                if (!flight.exists(key)) begin
                    error($sformatf("core %0d unexpected response id %0d", c, rsp_id[c]));
                end else if (!flight[key].known) begin
                    error($sformatf("core %0d response id %0d before its result was known", c, rsp_id[c]));
                end else begin
                    if (seen !== flight[key].response) error($sformatf("core %0d id %0d response %h, expected %h", c, rsp_id[c], seen, flight[key].response));
                    latency_last[c] = cycle - flight[key].accepted;
                    flight.delete(key);
                end
            end
        end
    end

    // prediction when the lookup has read the arrays, and its check in S5
    always @(posedge clk) begin
        if (dut.s2_lookup) begin
            automatic int key = int'(dut.s2_core) * 16 + int'(dut.s2_id);
            automatic logic [44:0] response;
            if (!flight.exists(key)) begin
                error("lookup in S2 without a request");
            end else begin
                automatic request_t r = flight[key].request;
                if (dut.s2_vmid !== r.vmid || dut.s2_plane !== r.plane || dut.s2_page !== r.page || dut.s2_access !== r.access)
                    error($sformatf("S2 key of core %0d id %0d differs from its request", dut.s2_core, dut.s2_id));
                flight[key].hit = predict(r, response);
                flight[key].predicted = 1;
                flight[key].response = response;
                flight[key].perm_hit = perm_model.exists(group_key(r));
                flight[key].perm_entry = flight[key].perm_hit ? perm_model[group_key(r)] : '0;
            end
        end
        if (|dut.s5_hit_core) begin
            automatic int key = int'(s5_core) * 16 + int'(s5_id);
            if (dut.s5_hit_core != (4'b0001 << s5_core)) error("hit strobe does not match its core");
            if (s5_miss) error("hit and miss in S5 together");
            if (!flight.exists(key) || !flight[key].predicted) begin
                error("hit in S5 without a lookup");
            end else begin
                if (!flight[key].hit) error($sformatf("core %0d id %0d hit, expected a miss", s5_core, s5_id));
                flight[key].known = 1;
                outcome[page_key(flight[key].request)] = 1;
                hits_seen++;
            end
        end
    end

    // S4 key and miss hand-off as the walker sees them
    logic        s4_seen = 1'b0;
    logic [53:0] s4_key;

    always @(posedge clk) begin
        s4_seen <= s4_valid;
        s4_key <= {s4_vmid, s4_plane, s4_page};
        if (s5_miss || |dut.s5_hit_core) begin
            if (!s4_seen || s4_key !== {s5_vmid, s5_plane, s5_page}) error("S5 lookup without the same key in S4 the cycle before");
        end
    end

    // walker stand-in: takes misses, reports free entries one cycle late, answers in order
    int       table_capacity = 32;
    int       table_used = 0;
    int       answer_delay = 4;
    bit       answer_hold = 0;
    miss_t    misses [$];
    int       s5_miss_count = 0;
    logic [44:0] walk_result [logic [53:0]];

    always @(posedge clk) begin
        if (s5_miss) begin
            automatic int key = int'(s5_core) * 16 + int'(s5_id);
            automatic miss_t m;
            s5_miss_count++;
            if (table_used >= table_capacity) error("miss reached S5 with the miss table full");
            table_used++;
            if (!flight.exists(key) || !flight[key].predicted) begin
                error("miss in S5 without a lookup");
            end else begin
                automatic request_t r = flight[key].request;
                if (flight[key].hit) error($sformatf("core %0d id %0d missed, expected a hit", s5_core, s5_id));
                if (s5_access !== r.access) error("S5 access differs from the request");
                if (s5_perm_hit !== flight[key].perm_hit) error("S5 permission hit differs from the reference");
                if (s5_perm_hit && s5_perm_entry !== flight[key].perm_entry) error("S5 permission entry differs from the reference");
                outcome[page_key(r)] = 0;
                misses_seen++;
                m.core = s5_core;
                m.request = r;
                m.due = cycle + answer_delay;
                misses.push_back(m);
            end
        end
    end

    always @(negedge clk) begin
        miss_table_free <= 6'(table_capacity - table_used);
        answer_valid <= 1'b0;
        if (!answer_hold && misses.size() != 0 && misses[0].due <= cycle) begin
            automatic miss_t m = misses.pop_front();
            automatic int key = m.core * 16 + int'(m.request.id);
            automatic logic [44:0] result = walk_result.exists(page_key(m.request)) ? walk_result[page_key(m.request)] : {2'd1, 43'd0};
            answer_valid <= 1'b1;
            answer_core <= 2'(m.core);
            answer_id <= m.request.id;
            {answer_fault, answer_perm, answer_attr, answer_pa} <= result;
            flight[key].known = 1;
            flight[key].response = result;
            table_used--;
        end
    end

    // helpers
    task automatic settle(input int limit = 2000);
        int start = cycle;
        while (flight.size() != 0 || misses.size() != 0 || pending[0].size() != 0 || pending[1].size() != 0 || pending[2].size() != 0 || pending[3].size() != 0) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                error("traffic did not settle");
                return;
            end
        end
        repeat (4) @(posedge clk);
    endtask

    task automatic fill(input request_t r, input translation_t t, input bit with_perm, input permission_t p);
        @(negedge clk);
        fill_valid = 1'b1;
        fill_vmid = r.vmid;
        fill_plane = r.plane;
        fill_page = r.page;
        fill_tlb_data = t;
        fill_perm_valid = with_perm;
        fill_perm_data = p;
        do @(posedge clk); while (!fill_done);
        tlb_model[page_key(r)] = t;
        if (with_perm) perm_model[group_key(r)] = p;
        @(negedge clk);
        fill_valid = 1'b0;
        fill_vmid = 'x;
        fill_plane = 'x;
        fill_page = 'x;
        fill_tlb_data = 'x;
        fill_perm_valid = 1'bx;
        fill_perm_data = 'x;
    endtask

    function automatic bit in_scope_page(input logic [2:0] kind, input logic [15:0] vmid, input logic [1:0] plane, input logic [35:0] page);
        case (kind)
            3'd2: return vmid == scope_vmid;
            3'd3: return vmid == scope_vmid && plane == scope_plane;
            3'd4: return vmid == scope_vmid && page >= scope_first && page <= scope_last;
            default: return 1;
        endcase
    endfunction

    function automatic bit in_scope_group(input logic [2:0] kind, input logic [15:0] vmid, input logic [1:0] plane, input logic [31:0] group);
        case (kind)
            3'd2: return vmid == scope_vmid;
            3'd3: return vmid == scope_vmid && plane == scope_plane;
            3'd4: return vmid == scope_vmid && group >= scope_first[35:4] && group <= scope_last[35:4];
            default: return 1;
        endcase
    endfunction

    task automatic start_scan(input logic [2:0] kind, input logic [15:0] vmid, input logic [1:0] plane, input logic [35:0] first, input logic [35:0] last);
        @(negedge clk);
        scope_kind = kind;
        scope_vmid = vmid;
        scope_plane = plane;
        scope_first = first;
        scope_last = last;
        scan_start = 1'b1;
        @(negedge clk);
        scan_start = 1'b0;
    endtask

    task automatic finish_scan(output int length, input int started);
        logic [53:0] keys [$];
        logic [49:0] groups [$];
        do @(posedge clk); while (!array_scan_done);
        length = cycle - started;
        foreach (tlb_model[k]) if (in_scope_page(scope_kind, k[53:38], k[37:36], k[35:0])) keys.push_back(k);
        foreach (keys[i]) tlb_model.delete(keys[i]);
        foreach (perm_model[g]) if (in_scope_group(scope_kind, g[49:34], g[33:32], g[31:0])) groups.push_back(g);
        foreach (groups[i]) perm_model.delete(groups[i]);
        if (!core_clearing) begin
            wait_negedges(3);
            mark_trackers = 1'b1;
            @(negedge clk);
            mark_trackers = 1'b0;
        end
    endtask

    task automatic scan(input logic [2:0] kind, input logic [15:0] vmid, input logic [1:0] plane, input logic [35:0] first, input logic [35:0] last, output int length);
        int started = cycle;
        start_scan(kind, vmid, plane, first, last);
        finish_scan(length, started);
    endtask

    function automatic request_t make(input logic [15:0] vmid, input logic [1:0] plane, input logic [35:0] page, input logic [1:0] access = 2'd0);
        request_t r;
        r.id = 4'd0;
        r.vmid = vmid;
        r.plane = plane;
        r.page = page;
        r.access = access;
        return r;
    endfunction

    function automatic translation_t translation(input logic [31:0] pa, input logic [7:0] generation, input logic [2:0] perm = 3'b111);
        translation_t t;
        t.generation = generation;
        t.perm = perm;
        t.attr = pa[7:0] ^ 8'h5a;
        t.pa = pa;
        return t;
    endfunction

    function automatic permission_t permission(input logic [7:0] generation, input logic [47:0] auxiliary = {16{3'b111}});
        permission_t p;
        p.generation = generation;
        p.auxiliary = auxiliary;
        return p;
    endfunction

    function automatic logic [7:0] tlb_set(input request_t r);
        return r.page[7:0] ^ r.vmid[7:0] ^ {r.plane, 6'd0};
    endfunction

    // tags of one TLB set as held in the macros
    function automatic logic [63:0] tlb_tag(input int way, input logic [7:0] set);
        case (way)
            0: return dut.tlb_array.tlb_tag_way0.ram.array.memory[set];
            1: return dut.tlb_array.tlb_tag_way1.ram.array.memory[set];
            2: return dut.tlb_array.tlb_tag_way2.ram.array.memory[set];
            default: return dut.tlb_array.tlb_tag_way3.ram.array.memory[set];
        endcase
    endfunction

    function automatic int matching_ways(input request_t r);
        int count = 0;
        for (int w = 0; w < 4; w++) begin
            logic [63:0] tag = tlb_tag(w, tlb_set(r));
            if (tag[0] && tag[16:1] == r.vmid && tag[18:17] == r.plane && tag[46:19] == r.page[35:8]) count++;
        end
        return count;
    endfunction

    function automatic int valid_ways(input logic [7:0] set);
        int count = 0;
        for (int w = 0; w < 4; w++) begin
            logic [63:0] tag = tlb_tag(w, set);
            if (tag[0]) count++;
        end
        return count;
    endfunction

    function automatic logic [31:0] tlb_pa(input request_t r);
        for (int w = 0; w < 4; w++) begin
            logic [63:0] tag = tlb_tag(w, tlb_set(r));
            if (tag[0] && tag[16:1] == r.vmid && tag[18:17] == r.plane && tag[46:19] == r.page[35:8]) begin
                case (w)
                    0: return dut.tlb_array.tlb_data_way0.ram.array.memory[tlb_set(r)][31:0];
                    1: return dut.tlb_array.tlb_data_way1.ram.array.memory[tlb_set(r)][31:0];
                    2: return dut.tlb_array.tlb_data_way2.ram.array.memory[tlb_set(r)][31:0];
                    default: return dut.tlb_array.tlb_data_way3.ram.array.memory[tlb_set(r)][31:0];
                endcase
            end
        end
        return 32'hffffffff;
    endfunction

    // lookups issued into S1 per cycle, for the throughput window
    int lookups_in_window = 0;
    bit counting = 0;
    bit both_writes_seen = 0;

    always @(posedge clk) begin
        if (counting && dut.op_lookup) lookups_in_window++;
        if (dut.core[1].response.hit_write && dut.core[1].response.answer_write) both_writes_seen = 1;
    end

    // event times
    int first_accept [CORES];
    int last_accept [CORES];
    int responses_taken [CORES];
    int last_response [CORES];
    logic [1:0] last_fault [CORES];
    int first_lookup = -1;
    int last_lookup = -1;
    int fill_done_cycle = -1;
    int fill_read_cycle = -1;
    int scan_done_cycle = -1;
    int scan_read_cycle = -1;
    int mark_cycle = -1;
    int latency_window_max = 0;

    always @(posedge clk) begin
        for (int c = 0; c < CORES; c++) begin
            if (req_valid[c] && req_ready[c]) begin
                if (first_accept[c] < 0) first_accept[c] = cycle;
                last_accept[c] = cycle;
            end
            if (rsp_valid[c] && rsp_ready[c]) begin
                responses_taken[c]++;
                last_response[c] = cycle;
                last_fault[c] = rsp_fault[c];
            end
        end
        if (counting && dut.op_lookup) begin
            if (first_lookup < 0) first_lookup = cycle;
            last_lookup = cycle;
        end
        if (fill_done) fill_done_cycle = cycle;
        if (dut.op_fill_read) fill_read_cycle = cycle;
        if (array_scan_done) scan_done_cycle = cycle;
        if (dut.op_scan_read && scan_read_cycle < 0) scan_read_cycle = cycle;
        if (mark_trackers) mark_cycle = cycle;
    end

    always @(negedge clk) begin
        for (int c = 0; c < CORES; c++) begin
            if (latency_last[c] > latency_window_max) latency_window_max = latency_last[c];
        end
    end

    task automatic probe(input request_t r, input int core = 3);
        send(core, r.vmid, r.plane, r.page, r.access);
        settle();
    endtask

    task automatic expect_outcome(input request_t r, input int expected, input string what);
        probe(r);
        check(outcome.exists(page_key(r)) && outcome[page_key(r)] == expected, what);
    endtask

    task automatic wait_negedges(input int count);
        repeat (count) @(negedge clk);
    endtask

    initial begin
        #(1111 * 60000);
        $display("watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        int length;
        int reset_release;
        int base;
        int window;
        request_t r;
        request_t spread [4];
        request_t same_set [5];
        request_t a1, b1, c1, d1, a2, f, g;

        for (int c = 0; c < CORES; c++) begin
            req_valid[c] = 1'b0;
            rsp_ready[c] = 1'b1;
            hold_response[c] = 1'b0;
            accepted_count[c] = 0;
            first_ready[c] = -1;
            first_accept[c] = -1;
            last_accept[c] = -1;
            responses_taken[c] = 0;
            latency_last[c] = 0;
            id_next[c] = 0;
        end
        miss_table_free = 6'd32;

        // reset, then the clear that follows it, with a request already waiting at port 0
        repeat (4) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;
        reset_release = cycle;
        send(0, 16'h0042, 2'd1, 36'h0_1234_5678, 2'd0);
        start_scan(3'd5, 16'd0, 2'd0, 36'd0, 36'd0);
        do @(posedge clk); while (!array_scan_done);
        @(negedge clk);
        core_clearing = 1'b0;
        settle();
        check(first_ready[0] - reset_release <= 540, $sformatf("clear after reset takes %0d cycles", first_ready[0] - reset_release));
        check(first_accept[0] == first_ready[0], "request waiting at the port is taken in the first ready cycle");
        check(outcome[36'h0_1234_5678 | {16'h0042, 2'd1, 36'd0}] == 0, "lookup after the clear misses");

        // fill, then a hit six cycles after acceptance
        r = make(16'h0011, 2'd0, 36'h0_0000_0100);
        fill(r, translation(32'h0001_0000, 8'd3), 1, permission(8'd3));
        probe(r, 0);
        check(outcome[page_key(r)] == 1, "fill followed by a hit");
        check(latency_last[0] == 6, $sformatf("hit latency %0d cycles", latency_last[0]));

        // back-to-back hits from four cores, four VMIDs and planes, four sets
        for (int k = 0; k < 4; k++) begin
            spread[k] = make(16'h0100 + 16'(k) * 16'h0111, 2'(k), 36'h0_0000_2000 + 36'(k) * 36'h11);
            fill(spread[k], translation(32'h0010_0000 + 32'(k) * 32'h1111, 8'(k + 1), 3'b111), 1, permission(8'(k + 1)));
        end
        counting = 1;
        for (int n = 0; n < 12; n++) begin
            for (int c = 0; c < CORES; c++) begin
                r = spread[(c + n) % 4];
                send(c, r.vmid, r.plane, r.page, 2'(n % 4));
            end
        end
        settle();
        counting = 0;
        window = last_lookup - first_lookup + 1;
        check(errors == 0, "back-to-back hits from different cores and VMIDs each get their own data");
        check(lookups_in_window == 48 && window == 48, $sformatf("four busy ports: %0d lookups in %0d cycles", lookups_in_window, window));
        $display("FIGURE lookups_per_kcycle %0d", lookups_in_window * 1000 / window);

        // one port alone issues every cycle
        base = accepted_count[1];
        first_accept[1] = -1;
        for (int c = 0; c < CORES; c++) latency_last[c] = 0;
        latency_window_max = 0;
        for (int n = 0; n < 30; n++) begin
            r = spread[n % 4];
            send(1, r.vmid, r.plane, r.page, 2'd0);
        end
        settle();
        check(accepted_count[1] - base == 30 && last_accept[1] - first_accept[1] == 29, "one port alone is accepted every cycle");
        check(latency_window_max == 6, $sformatf("largest hit latency from one busy port %0d", latency_window_max));
        $display("FIGURE hit_latency_cycles %0d", latency_window_max);

        // permission fault on a cached translation
        r = make(16'h0300, 2'd3, 36'h0_0000_4000, 2'd1);
        fill(r, translation(32'h0003_0000, 8'd9, 3'b011), 1, permission(8'd9, {16{3'b101}}));
        probe(r, 2);
        check(outcome[page_key(r)] == 1 && last_fault[2] == 2'd2, "write without write permission faults from the hit path");
        r.access = 2'd3;
        probe(r, 2);
        check(outcome[page_key(r)] == 1 && last_fault[2] == 2'd2, "read-modify-write without write permission faults");
        r.access = 2'd2;
        probe(r, 2);
        check(outcome[page_key(r)] == 1 && last_fault[2] == 2'd2, "execute without execute permission faults");
        r.access = 2'd0;
        probe(r, 2);
        check(outcome[page_key(r)] == 1 && last_fault[2] == 2'd0, "read of the same page hits without fault");

        // a permission entry of another generation counts as a miss and is handed over
        r = make(16'h0300, 2'd3, 36'h0_0000_4001);
        fill(r, translation(32'h0003_0001, 8'd8), 0, permission(8'd0));
        probe(r, 2);
        check(outcome[page_key(r)] == 0 && last_fault[2] == 2'd1, "generation mismatch misses and takes the walker's answer");

        // five pages in one TLB set, then a fill over the matching way
        begin
            automatic bit lowest = 1;
            for (int k = 0; k < 5; k++) begin
                same_set[k] = make(16'h0205, 2'd0, 36'h0_0000_3000 + 36'(k) * 36'h100);
                fill(same_set[k], translation(32'h0002_0000 + 32'(k), 8'd1), 1, permission(8'd1));
                if (k < 4 && (valid_ways(tlb_set(same_set[k])) != k + 1 || !tlb_tag(k, tlb_set(same_set[k]))[0])) lowest = 0;
            end
            check(lowest, "fills into a set take the lowest invalid way first");
        end
        begin
            automatic int total = 0;
            automatic bit single = 1;
            for (int k = 0; k < 5; k++) begin
                total += matching_ways(same_set[k]);
                if (matching_ways(same_set[k]) > 1) single = 0;
                if (matching_ways(same_set[k]) == 0) tlb_model.delete(page_key(same_set[k]));
            end
            check(valid_ways(tlb_set(same_set[0])) == 4 && total == 4 && single, $sformatf("five fills into one set leave four distinct ways (%0d valid, %0d matching)", valid_ways(tlb_set(same_set[0])), total));
        end
        begin
            automatic bit rewritten = 1;
            for (int k = 0; k < 5; k++) begin
                if (tlb_model.exists(page_key(same_set[k]))) begin
                    fill(same_set[k], translation(32'h0002_0090 + 32'(k), 8'd1), 1, permission(8'd1));
                    if (matching_ways(same_set[k]) != 1 || tlb_pa(same_set[k]) != 32'h0002_0090 + 32'(k)) rewritten = 0;
                end
            end
            check(rewritten && valid_ways(tlb_set(same_set[0])) == 4, "fill over a matching way rewrites that way only, in every way");
        end
        probe(same_set[4], 1);
        check(outcome[page_key(same_set[4])] == 1, "refilled page hits with its new translation");

        // response credits: a core that takes no responses holds eight slots and two skid entries
        hold_response[2] = 1'b1;
        base = accepted_count[2];
        for (int n = 0; n < 14; n++) send(2, spread[2].vmid, spread[2].plane, spread[2].page, 2'd0);
        wait_negedges(40);
        check(accepted_count[2] - base == 10 && !req_ready[2], $sformatf("ready falls after %0d requests with responses held", accepted_count[2] - base));
        hold_response[2] = 1'b0;
        settle();
        check(accepted_count[2] - base == 14, "held requests all answered after release");

        // miss-table credit: three free entries and no answers
        table_capacity = 3;
        answer_hold = 1;
        base = s5_miss_count;
        for (int n = 0; n < 3; n++) begin
            for (int c = 0; c < CORES; c++) send(c, 16'h0777, 2'd0, 36'h0_0005_0000 + 36'(n * 4 + c) * 36'h1000, 2'd0);
        end
        wait_negedges(40);
        check(s5_miss_count - base == 3, $sformatf("%0d misses reach S5 with three free entries", s5_miss_count - base));
        check(!req_ready[0] || !req_ready[1] || !req_ready[2] || !req_ready[3], "ready falls when the miss table is short");
        answer_hold = 0;
        settle();
        check(s5_miss_count - base == 12, "every miss handed over once entries free up");
        table_capacity = 32;

        // a hit and a walker answer written into one queue in the same cycle
        answer_hold = 1;
        send(1, 16'h0778, 2'd0, 36'h0_0006_0000, 2'd0);
        while (misses.size() == 0) @(negedge clk);
        base = accepted_count[1];
        send(1, spread[1].vmid, spread[1].plane, spread[1].page, 2'd0);
        while (accepted_count[1] == base) @(negedge clk);
        misses[0].due = last_accept[1] + 5;
        answer_hold = 0;
        settle();
        check(both_writes_seen, "hit and answer written into core 1's queue in one cycle");
        check(errors == 0, "both responses of the shared cycle arrive intact");

        // drain count of the responses present at a snapshot
        hold_response[0] = 1'b1;
        for (int n = 0; n < 3; n++) send(0, spread[0].vmid, spread[0].plane, spread[0].page, 2'd0);
        wait_negedges(15);
        drain_snapshot = 1'b1;
        @(negedge clk);
        drain_snapshot = 1'b0;
        for (int n = 0; n < 2; n++) send(0, spread[0].vmid, spread[0].plane, spread[0].page, 2'd0);
        wait_negedges(15);
        check(drain_busy == 4'b0001, "drain busy while the snapshot entries wait");
        base = responses_taken[0];
        hold_response[0] = 1'b0;
        while (drain_busy[0]) @(negedge clk);
        check(responses_taken[0] - base == 3, $sformatf("drain busy falls after %0d responses", responses_taken[0] - base));
        settle();
        hold_response[0] = 1'b1;
        for (int n = 0; n < 3; n++) send(0, spread[0].vmid, spread[0].plane, spread[0].page, 2'd0);
        for (int n = 0; n < 2; n++) send(0, spread[0].vmid, spread[0].plane, spread[0].page, 2'd0);
        wait_negedges(20);
        @(posedge clk);
        #1;
        base = responses_taken[0];
        hold_response[0] = 1'b0;
        drain_snapshot = 1'b1;
        @(posedge clk);
        #1;
        drain_snapshot = 1'b0;
        while (drain_busy[0]) @(negedge clk);
        check(responses_taken[0] - base == 5, $sformatf("snapshot taken with a pop covers %0d responses", responses_taken[0] - base - 1));
        settle();

        // scans of each scope kind
        a1 = make(16'h0a01, 2'd0, 36'h0_0040_0012);
        b1 = make(16'h0a01, 2'd0, 36'h0_0040_0019);
        c1 = make(16'h0a01, 2'd0, 36'h0_0080_0500);
        d1 = make(16'h0a01, 2'd2, 36'h0_0040_0012);
        a2 = make(16'h0b02, 2'd0, 36'h0_0040_0012);
        fill(a1, translation(32'h00a1_0000, 8'd7), 1, permission(8'd7));
        fill(b1, translation(32'h00b1_0000, 8'd7), 1, permission(8'd7));
        fill(c1, translation(32'h00c1_0000, 8'd7), 1, permission(8'd7));
        fill(d1, translation(32'h00d1_0000, 8'd7), 1, permission(8'd7));
        fill(a2, translation(32'h00a2_0000, 8'd7), 1, permission(8'd7));

        scan(3'd4, 16'h0a01, 2'd0, a1.page - 36'd1, a1.page + 36'd1, length);
        check(length <= 520, $sformatf("range scan takes %0d cycles", length));
        check(matching_ways(b1) == 1, "range scan keeps a TLB entry outside the range");
        expect_outcome(a1, 0, "range scan removes the page in range");
        expect_outcome(b1, 0, "range scan removes the permission entry whose group overlaps");
        expect_outcome(d1, 0, "range scan covers every plane");
        expect_outcome(c1, 1, "range scan keeps a page outside the range");
        expect_outcome(a2, 1, "range scan keeps another VMID");

        fill(a1, translation(32'h00a1_0000, 8'd7), 1, permission(8'd7));
        fill(b1, translation(32'h00b1_0000, 8'd7), 1, permission(8'd7));
        fill(d1, translation(32'h00d1_0000, 8'd7), 1, permission(8'd7));
        scan(3'd3, 16'h0a01, 2'd2, 36'd0, 36'd0, length);
        expect_outcome(d1, 0, "plane scan removes the plane");
        expect_outcome(a1, 1, "plane scan keeps another plane");
        expect_outcome(a2, 1, "plane scan keeps another VMID");

        fill(d1, translation(32'h00d1_0000, 8'd7), 1, permission(8'd7));
        scan(3'd2, 16'h0a01, 2'd0, 36'd0, 36'd0, length);
        expect_outcome(a1, 0, "VMID scan removes plane 0");
        expect_outcome(d1, 0, "VMID scan removes plane 2");
        expect_outcome(c1, 0, "VMID scan removes every page");
        expect_outcome(a2, 1, "VMID scan keeps another VMID");

        begin
            automatic request_t mixed [4];
            for (int k = 0; k < 4; k++) begin
                mixed[k] = make(k % 2 == 0 ? 16'h0c00 : 16'h0d00, 2'd0, 36'h0_0000_1077 + 36'(k) * 36'h1000);
                fill(mixed[k], translation(32'h00c0_0000 + 32'(k), 8'd7), 0, permission(8'd0));
            end
            scan(3'd2, 16'h0c00, 2'd0, 36'd0, 36'd0, length);
            check(matching_ways(mixed[0]) == 0 && matching_ways(mixed[2]) == 0 && matching_ways(mixed[1]) == 1 && matching_ways(mixed[3]) == 1, "VMID scan clears exactly the ways of that VMID in a full set");
        end

        scan(3'd5, 16'd0, 2'd0, 36'd0, 36'd0, length);
        expect_outcome(a2, 0, "invalidate-all scan removes every entry");
        expect_outcome(spread[0], 0, "invalidate-all scan removes entries of earlier tests");

        // lookups and fills wait for a scan
        fill(a2, translation(32'h00a2_0000, 8'd7), 1, permission(8'd7));
        base = cycle;
        start_scan(3'd2, 16'h0999, 2'd0, 36'd0, 36'd0);
        wait_negedges(20);
        check(!fill_ready, "fill_ready low during a scan");
        send(0, a2.vmid, a2.plane, a2.page, 2'd0);
        f = make(16'h0f0f, 2'd1, 36'h0_0000_7777);
        fork
            fill(f, translation(32'h00f0_0000, 8'd2), 1, permission(8'd2));
            finish_scan(length, base);
        join
        settle();
        check(last_response[0] > scan_done_cycle, "lookup accepted during a scan issues after it");
        check(fill_read_cycle > mark_cycle, "fill requested during a scan is taken only after the marking");
        expect_outcome(f, 1, "fill held by a scan completes afterwards");

        // a fill taken in the cycle of a scan start is written before the scan reads
        g = make(16'h0e0e, 2'd1, 36'h0_0000_4321);
        scan_read_cycle = -1;
        base = cycle;
        fork
            fill(g, translation(32'h00e1_0000, 8'd2), 1, permission(8'd2));
            start_scan(3'd2, 16'h0e0e, 2'd0, 36'd0, 36'd0);
        join
        finish_scan(length, base);
        check(fill_done_cycle < scan_read_cycle, $sformatf("fill taken with the scan start is written %0d cycles before the first scan read", scan_read_cycle - fill_done_cycle));
        expect_outcome(g, 0, "that fill is then removed by the scan");

        // abort stops the scan where it stands, sets already passed stay cleared
        r = make(16'h0b02, 2'd0, 36'h0_00f0_0ff0);
        fill(r, translation(32'h00e0_0000, 8'd7), 1, permission(8'd7));
        start_scan(3'd2, 16'h0b02, 2'd0, 36'd0, 36'd0);
        wait_negedges(20);
        scan_abort = 1'b1;
        base = cycle;
        @(negedge clk);
        scan_abort = 1'b0;
        do @(posedge clk); while (!array_scan_done);
        check(cycle - base <= 2, "array_scan_done follows an abort at once");
        wait_negedges(4);
        perm_model.delete(group_key(a2));
        expect_outcome(a2, 0, "set passed before an abort stays cleared");
        expect_outcome(r, 1, "set beyond an aborted scan keeps its entry");
        g = make(16'h0f0f, 2'd1, 36'h0_0000_8888);
        fill(g, translation(32'h00f1_0000, 8'd2), 1, permission(8'd2));
        expect_outcome(g, 1, "fills resume after an abort");

        settle();
        check(!dut.lookup_enable && !dut.core[0].response.enable && !dut.core[1].response.enable && !dut.core[2].response.enable && !dut.core[3].response.enable, "lookup and response gates closed when idle");
        check(errors == 0, $sformatf("scoreboard and protocol checks (%0d errors)", errors));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
