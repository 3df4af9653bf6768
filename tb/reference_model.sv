`timescale 1ns/1ps

package reference_model;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam bit [1:0] FAULT_NONE = 2'd0;
  localparam bit [1:0] FAULT_TRANSLATION = 2'd1;
  localparam bit [1:0] FAULT_PERMISSION = 2'd2;
  localparam bit [1:0] FAULT_SYNC = 2'd3;

  localparam bit [2:0] COMMAND_COMMIT = 3'd1;
  localparam bit [2:0] COMMAND_VMID = 3'd2;
  localparam bit [2:0] COMMAND_PLANE = 3'd3;
  localparam bit [2:0] COMMAND_RANGE = 3'd4;
  localparam bit [2:0] COMMAND_ALL = 3'd5;

  localparam bit [1:0] ACCESS_READ = 2'd0;
  localparam bit [1:0] ACCESS_WRITE = 2'd1;
  localparam bit [1:0] ACCESS_EXECUTE = 2'd2;
  localparam bit [1:0] ACCESS_MODIFY = 2'd3;

  localparam int ERROR_NONE = 0;
  localparam int ERROR_ALWAYS = 1;
  localparam int ERROR_SOMETIMES = 2;

  typedef struct packed {
    bit [15:0] vmid;
    bit [1:0]  plane;
    bit [35:0] page;
  } lookup_key;

  typedef struct packed {
    bit [1:0]  fault;
    bit [31:0] pa;
    bit [7:0]  attr;
    bit [2:0]  perm;
  } translation_result;

  typedef struct packed {
    int        serial;
    bit [3:0]  id;
    bit        fixed_id;
    lookup_key key;
    bit [1:0]  access;
  } core_request;

  typedef struct {
    bit [2:0]  kind;
    bit [15:0] vmid;
    bit [1:0]  plane;
    bit [35:0] first;
    bit [35:0] last;
    longint    t_write;
    longint    t_done;
  } invalidation;

  typedef struct {
    longint     t_start;
    longint     t_firm;
    bit         found;
    bit [255:0] word;
  } context_version;

  typedef struct {
    longint    t;
    bit [63:0] value;
  } memory_version;

  int error_count = 0;

  function automatic void mismatch(string text);
    error_count++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    $error("%s", text);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic string key_text(lookup_key key);
    return $sformatf("vmid %04h plane %0d page %09h", key.vmid, key.plane, key.page);
  endfunction

  function automatic string result_text(translation_result result);
    return $sformatf("fault %0d pa %08h attr %02h perm %03b", result.fault, result.pa, result.attr, result.perm);
  endfunction

  function automatic translation_result fault_result(bit [1:0] fault);
    translation_result result;
    result.fault = fault;
    result.pa = 0;
    result.attr = 0;
    result.perm = 0;
    return result;
  endfunction

  // descriptor and context formats

  function automatic bit [63:0] table_descriptor(bit [31:0] base);
    return {20'd0, base, 10'd0, 1'b1, 1'b1};
  endfunction

  function automatic bit [63:0] page_descriptor(bit [31:0] pa, bit [7:0] attr, bit [2:0] perm);
    return {attr, 12'd0, pa, 7'd0, perm, 1'b1, 1'b1};
  endfunction

  function automatic bit [63:0] permission_descriptor(bit valid, bit [47:0] perms);
    return {valid, 15'd0, perms};
  endfunction

  function automatic bit [255:0] context_word(bit [15:0] vmid, bit valid, bit [7:0] primary_generation,
                                              bit [31:0] primary_base, bit [3:0][31:0] auxiliary_base,
                                              bit [3:0][7:0] auxiliary_generation);
    bit [255:0] word = 0;
    word[15:0] = vmid;
    word[16] = valid;
    word[39:32] = primary_generation;
    word[95:64] = primary_base;
    for (int plane = 0; plane < 4; plane++) begin
      word[96 + 40 * plane +: 32] = auxiliary_base[plane];
      word[128 + 40 * plane +: 8] = auxiliary_generation[plane];
    end
    return word;
  endfunction

  function automatic bit [7:0] primary_generation(bit [255:0] word);
    return word[39:32];
  endfunction

  function automatic bit [31:0] primary_base(bit [255:0] word);
    return word[95:64];
  endfunction

  function automatic bit [31:0] auxiliary_base(bit [255:0] word, bit [1:0] plane);
    return word[96 + 40 * plane +: 32];
  endfunction

  function automatic bit [7:0] auxiliary_generation(bit [255:0] word, bit [1:0] plane);
    return word[128 + 40 * plane +: 8];
  endfunction

  function automatic bit [2:0] needed_permission(bit [1:0] access);
    case (access)
      ACCESS_READ: return 3'b001;
      ACCESS_WRITE: return 3'b010;
      ACCESS_EXECUTE: return 3'b100;
      default: return 3'b011;
    endcase
  endfunction

  // set indices of the arrays, used to keep a working set inside their ways

  function automatic bit [7:0] tlb_set(lookup_key key);
    return key.page[7:0] ^ key.vmid[7:0] ^ {key.plane, 6'd0};
  endfunction

  function automatic bit [7:0] permission_set(lookup_key key);
    return key.page[11:4] ^ key.vmid[7:0] ^ {key.plane, 6'd0};
  endfunction

  function automatic bit [8:0] level_index(bit [35:0] page, int level);
    case (level)
      0: return page[35:27];
      1: return page[26:18];
      2: return page[17:9];
      default: return page[8:0];
    endcase
  endfunction

  function automatic bit [40:0] descriptor_address(bit [31:0] table_base, bit [8:0] index);
    return {table_base, index};
  endfunction

  class translation_model;

    memory_version memory[bit [40:0]][$];
    int            error_mode[bit [40:0]];
    bit            table_allocated[bit [31:0]];
    bit [31:0]     next_table = 32'h0010_0000;

    context_version contexts[bit [15:0]][$];
    bit             match_valid[64];
    bit [15:0]      match_vmid[64];
    bit [255:0]     slot_word[64];
    bit [15:0]      pending_vmids[$];

    invalidation invalidations[$];
    longint      last_core_reset = 0;

    function new();
      for (int slot = 0; slot < 64; slot++) begin
        match_valid[slot] = 0;
        match_vmid[slot] = 0;
        slot_word[slot] = 0;
      end
    endfunction

    // memory image

    function bit [31:0] allocate_table();
      bit [31:0] base = next_table;
      next_table = next_table + 1 + ($urandom_range(3) == 0 ? $urandom_range(5) : 0);
      table_allocated[base] = 1;
      return base;
    endfunction

    function bit [63:0] read_now(bit [40:0] address);
      if (!memory.exists(address))
        return 0;
      return memory[address][$].value;
    endfunction

    function void write(bit [40:0] address, bit [63:0] value);
      memory_version entry;
      entry.t = now_ps();
      entry.value = value;
      if (memory.exists(address) && memory[address][$].value == value)
        return;

      // writes at one instant are one change, so a table built in zero time has no halfway state
      if (memory.exists(address) && memory[address][$].t == entry.t)
        memory[address][$].value = value;
      else
        memory[address].push_back(entry);
    endfunction

    function void set_error_mode(bit [40:0] address, int mode);
      error_mode[address] = mode;
    endfunction

    function int address_error_mode(bit [40:0] address);
      return error_mode.exists(address) ? error_mode[address] : ERROR_NONE;
    endfunction

    function bit address_allocated(bit [40:0] address);
      return table_allocated.exists(address[40:9]);
    endfunction

    // values of one descriptor over [first, last], where the first value written stands from time zero
    function void memory_window(bit [40:0] address, longint first, longint last, ref bit [63:0] values[$]);
      int count;
      values.delete();
      if (!memory.exists(address)) begin
        values.push_back(0);
        return;
      end
      count = memory[address].size();
      for (int k = count - 1; k >= 0; k--) begin
        longint start = (k == 0) ? 0 : memory[address][k].t;
        longint stop = (k == count - 1) ? NEVER : memory[address][k + 1].t;
        if (start <= last && stop >= first)
          values.push_back(memory[address][k].value);
        if (start < first)
          break;
      end
    endfunction

    // tree building

    function bit [40:0] table_walk_create(bit [31:0] root, bit [35:0] page);
      bit [31:0] table_base = root;
      for (int level = 0; level < 3; level++) begin
        bit [40:0] address = descriptor_address(table_base, level_index(page, level));
        bit [63:0] descriptor = read_now(address);
        if (!descriptor[0]) begin
          bit [31:0] next = allocate_table();
          write(address, table_descriptor(next));
          descriptor = table_descriptor(next);
        end
        table_base = descriptor[43:12];
      end
      return descriptor_address(table_base, level_index(page, 3));
    endfunction

    function bit [40:0] primary_leaf_create(bit [31:0] root, bit [35:0] page);
      return table_walk_create(root, page);
    endfunction

    function bit [40:0] auxiliary_leaf_create(bit [31:0] root, bit [35:0] page);
      bit [40:0] address = table_walk_create(root, page);
      return {address[40:9], 4'd0, page[8:4]};
    endfunction

    function bit [31:0] table_at(bit [31:0] root, bit [35:0] page, int level);
      bit [31:0] table_base = root;
      for (int step = 0; step < level; step++) begin
        bit [63:0] descriptor = read_now(descriptor_address(table_base, level_index(page, step)));
        table_base = descriptor[43:12];
      end
      return table_base;
    endfunction

    // walk of the upper levels, which never change once reachable. It returns 0 when no leaf is reached.
    function bit leaf_address(bit [31:0] root, bit [35:0] page, bit auxiliary, output bit [40:0] leaf,
                              output bit error_possible, output bit error_certain);
      bit [31:0] table_base = root;
      error_possible = 0;
      error_certain = 0;
      leaf = 0;
      for (int level = 0; level < 3; level++) begin
        bit [40:0] address = descriptor_address(table_base, level_index(page, level));
        bit [63:0] descriptor = read_now(address);
        int mode = address_error_mode(address);
        if (mode == ERROR_ALWAYS) begin
          error_certain = 1;
          return 0;
        end
        if (mode == ERROR_SOMETIMES)
          error_possible = 1;
        if (!descriptor[0] || !descriptor[1])
          return 0;
        table_base = descriptor[43:12];
      end
      leaf = auxiliary ? {table_base, 4'd0, page[8:4]} : descriptor_address(table_base, level_index(page, 3));
      case (address_error_mode(leaf))
        ERROR_ALWAYS: begin
          error_certain = 1;
          return 0;
        end
        ERROR_SOMETIMES: error_possible = 1;
        default: ;
      endcase
      return 1;
    endfunction

    // realm contexts

    function void effective_context(bit [15:0] vmid, output bit found, output bit [255:0] word);
      found = 0;
      word = 0;
      for (int slot = 0; slot < 64; slot++)
        if (match_valid[slot] && match_vmid[slot] == vmid) begin
          found = 1;
          word = slot_word[slot];
          return;
        end
    endfunction

    function void record_context(bit [15:0] vmid, longint t, longint t_firm);
      context_version entry;
      bit found;
      bit [255:0] word;
      effective_context(vmid, found, word);
      if (contexts.exists(vmid) && contexts[vmid].size() > 0) begin
        context_version latest = contexts[vmid][$];
        if (latest.found == found && (!found || latest.word == word))
          return;
      end else if (!found)
        return;
      entry.t_start = t;
      entry.t_firm = t_firm;
      entry.found = found;
      entry.word = word;
      contexts[vmid].push_back(entry);
      if (t_firm == NEVER)
        pending_vmids.push_back(vmid);
    endfunction

    function void commit_begin(bit [5:0] slot, bit [255:0] word, longint t);
      bit [15:0] previous = match_vmid[slot];
      bit        previous_valid = match_valid[slot];
      pending_vmids.delete();
      slot_word[slot] = word;
      match_valid[slot] = word[16];
      match_vmid[slot] = word[15:0];
      if (previous_valid && previous != word[15:0])
        record_context(previous, t, NEVER);
      record_context(word[15:0], t, NEVER);
    endfunction

    // the commit is known to have been written once busy has fallen without error
    function void commit_done(longint t);
      foreach (pending_vmids[i]) begin
        bit [15:0] vmid = pending_vmids[i];
        if (contexts[vmid][$].t_firm == NEVER)
          contexts[vmid][$].t_firm = t;
      end
      pending_vmids.delete();
    endfunction

    function void commit_abandoned();
      pending_vmids.delete();
    endfunction

    function void core_reset(longint t);
      for (int slot = 0; slot < 64; slot++)
        match_valid[slot] = 0;
      pending_vmids.delete();
      foreach (contexts[vmid])
        record_context(vmid, t, t);
      last_core_reset = t;
    endfunction

    function void context_window(bit [15:0] vmid, longint first, longint last, ref context_version versions[$]);
      longint stop = NEVER;
      bit reached_start = 1;
      context_version absent;
      versions.delete();
      absent.t_start = 0;
      absent.t_firm = 0;
      absent.found = 0;
      absent.word = 0;
      if (contexts.exists(vmid))
        for (int k = contexts[vmid].size() - 1; k >= 0; k--) begin
          context_version entry = contexts[vmid][k];
          if (entry.t_start <= last && stop >= first)
            versions.push_back(entry);
          if (entry.t_firm < stop)
            stop = entry.t_firm;
          if (stop < first) begin
            reached_start = 0;
            break;
          end
        end
      if (reached_start && stop >= first)
        versions.push_back(absent);
    endfunction

    // invalidations

    function void invalidation_done(invalidation command);
      invalidations.push_back(command);
    endfunction

    function bit covers(bit permission_array, invalidation command, lookup_key key);
      bit [35:0] group_first = {key.page[35:4], 4'h0};
      bit [35:0] group_last = {key.page[35:4], 4'hf};
      case (command.kind)
        COMMAND_ALL: return 1;
        COMMAND_VMID: return command.vmid == key.vmid;
        COMMAND_PLANE: return command.vmid == key.vmid && command.plane == key.plane;
        COMMAND_RANGE:
          if (command.vmid != key.vmid)
            return 0;
          else if (permission_array)
            return command.first <= group_last && command.last >= group_first;
          else
            return command.first <= key.page && command.last >= key.page;
        default: return 0;
      endcase
    endfunction

    // the earliest time from which a value may have been obtained, for a response at t
    function longint lower_bound(bit permission_array, lookup_key key, longint t);
      longint bound = last_core_reset;
      for (int i = invalidations.size() - 1; i >= 0; i--) begin
        if (invalidations[i].t_done > t)
          continue;
        if (invalidations[i].t_write <= bound)
          break;
        if (covers(permission_array, invalidations[i], key)) begin
          bound = invalidations[i].t_write;
          break;
        end
      end
      return bound;
    endfunction

    // translation

    function bit synchronized(bit [255:0] word, bit [1:0] plane);
      return auxiliary_generation(word, plane) == primary_generation(word);
    endfunction

    function void auxiliary_permissions(bit [255:0] word, lookup_key key, longint first, longint last,
                                        ref bit [2:0] permissions[$]);
      bit [40:0] leaf;
      bit error_possible;
      bit error_certain;
      bit [63:0] values[$];
      permissions.delete();
      if (!leaf_address(auxiliary_base(word, key.plane), key.page, 1, leaf, error_possible, error_certain)) begin
        if (!error_certain)
          permissions.push_back(3'b000);
        return;
      end
      memory_window(leaf, first, last, values);
      foreach (values[i])
        permissions.push_back(values[i][63] ? values[i][3 * key.page[3:0] +: 3] : 3'b000);
    endfunction

    function void add_unique(ref translation_result results[$], input translation_result result);
      foreach (results[i])
        if (results[i] == result)
          return;
      results.push_back(result);
    endfunction

    function void add_access(ref translation_result results[$], input bit [63:0] leaf, input bit [2:0] auxiliary,
                             bit [1:0] access);
      translation_result result;
      bit [2:0] merged = leaf[4:2] & auxiliary;
      if ((merged & needed_permission(access)) != needed_permission(access)) begin
        add_unique(results, fault_result(FAULT_PERMISSION));
        return;
      end
      result.fault = FAULT_NONE;
      result.pa = leaf[43:12];
      result.attr = leaf[63:56];
      result.perm = merged;
      add_unique(results, result);
    endfunction

    // faults are not cached, so they come from walks that started inside [first, last]
    function void add_fresh_faults(ref translation_result results[$], input context_version version, input lookup_key key,
                                   longint first, longint last);
      bit [40:0] leaf;
      bit error_possible;
      bit error_certain;
      bit [63:0] values[$];
      if (!version.found) begin
        add_unique(results, fault_result(FAULT_TRANSLATION));
        return;
      end
      if (!synchronized(version.word, key.plane)) begin
        add_unique(results, fault_result(FAULT_SYNC));
        return;
      end
      if (!leaf_address(primary_base(version.word), key.page, 0, leaf, error_possible, error_certain)) begin
        add_unique(results, fault_result(FAULT_TRANSLATION));
        return;
      end
      if (error_possible)
        add_unique(results, fault_result(FAULT_TRANSLATION));
      memory_window(leaf, first, last, values);
      foreach (values[i])
        if (!values[i][0] || !values[i][1])
          add_unique(results, fault_result(FAULT_TRANSLATION));
      void'(leaf_address(auxiliary_base(version.word, key.plane), key.page, 1, leaf, error_possible, error_certain));
      if (error_possible || error_certain)
        add_unique(results, fault_result(FAULT_TRANSLATION));
    endfunction

    // every outcome the specification allows for a response taken at t_response
    function void candidates(lookup_key key, bit [1:0] access, longint t_response, longint t_quiet,
                             ref translation_result results[$]);
      longint tlb_first = lower_bound(0, key, t_response);
      longint permission_first = lower_bound(1, key, t_response);
      longint fresh_first = tlb_first > t_quiet ? tlb_first : t_quiet;
      context_version fresh_versions[$];
      context_version primary_versions[$];
      context_version auxiliary_versions[$];
      results.delete();

      context_window(key.vmid, fresh_first, t_response, fresh_versions);
      foreach (fresh_versions[i])
        add_fresh_faults(results, fresh_versions[i], key, fresh_first, t_response);

      context_window(key.vmid, tlb_first, t_response, primary_versions);
      context_window(key.vmid, permission_first, t_response, auxiliary_versions);
      foreach (primary_versions[i]) begin
        context_version primary = primary_versions[i];
        bit [40:0] leaf;
        bit error_possible;
        bit error_certain;
        bit [63:0] leaves[$];
        context_version sources[$];
        if (!primary.found || !synchronized(primary.word, key.plane))
          continue;
        if (!leaf_address(primary_base(primary.word), key.page, 0, leaf, error_possible, error_certain))
          continue;
        memory_window(leaf, tlb_first, t_response, leaves);
        sources.push_back(primary);
        foreach (auxiliary_versions[j])
          if (auxiliary_versions[j].found && synchronized(auxiliary_versions[j].word, key.plane)
              && auxiliary_generation(auxiliary_versions[j].word, key.plane) == primary_generation(primary.word))
            sources.push_back(auxiliary_versions[j]);
        foreach (leaves[l]) begin
          if (!leaves[l][0] || !leaves[l][1])
            continue;
          foreach (sources[s]) begin
            bit [2:0] permissions[$];
            auxiliary_permissions(sources[s].word, key, permission_first, t_response, permissions);
            foreach (permissions[p])
              add_access(results, leaves[l], permissions[p], access);
          end
        end
      end
    endfunction

    function bit error_on_path(lookup_key key);
      bit found;
      bit [255:0] word;
      bit [40:0] leaf;
      bit primary_possible;
      bit primary_certain;
      bit auxiliary_possible;
      bit auxiliary_certain;
      effective_context(key.vmid, found, word);
      if (!found)
        return 0;
      void'(leaf_address(primary_base(word), key.page, 0, leaf, primary_possible, primary_certain));
      void'(leaf_address(auxiliary_base(word, key.plane), key.page, 1, leaf, auxiliary_possible, auxiliary_certain));
      return primary_possible || auxiliary_possible;
    endfunction

    // the single outcome of a walk made now, for directed checks
    function translation_result translate_now(lookup_key key, bit [1:0] access);
      translation_result results[$];
      bit found;
      bit [255:0] word;
      bit [40:0] leaf;
      bit error_possible;
      bit error_certain;
      bit [63:0] descriptor;
      bit [2:0] permissions[$];
      effective_context(key.vmid, found, word);
      if (!found)
        return fault_result(FAULT_TRANSLATION);
      if (!synchronized(word, key.plane))
        return fault_result(FAULT_SYNC);
      if (!leaf_address(primary_base(word), key.page, 0, leaf, error_possible, error_certain))
        return fault_result(FAULT_TRANSLATION);
      descriptor = read_now(leaf);
      if (!descriptor[0] || !descriptor[1])
        return fault_result(FAULT_TRANSLATION);
      auxiliary_permissions(word, key, NEVER, NEVER, permissions);
      if (permissions.size() == 0)
        return fault_result(FAULT_TRANSLATION);
      add_access(results, descriptor, permissions[0], access);
      return results[0];
    endfunction

  endclass

  class scoreboard;

    typedef struct {
      core_request request;
      longint      t_accept;
      longint      t_quiet;
      longint      cycle_accept;
    } outstanding_request;

    translation_model   model;
    outstanding_request outstanding[4][$];
    int                 id_count[4][16];
    int                 total_outstanding = 0;
    longint             last_quiet = 0;

    translation_result  answers[int];
    longint             answer_cycle[int];
    longint             answer_latency[int];
    int                 accepted = 0;
    int                 responded = 0;
    int                 fault_seen[4];
    int                 ambiguous = 0;
    longint             last_latency = 0;
    translation_result  last_result;

    function new(translation_model model);
      this.model = model;
    endfunction

    function bit id_free(int core, bit [3:0] id);
      return id_count[core][id] == 0;
    endfunction

    function void accept(int core, core_request request, longint cycle);
      outstanding_request entry;
      entry.request = request;
      entry.t_accept = now_ps();
      entry.t_quiet = last_quiet;
      entry.cycle_accept = cycle;
      outstanding[core].push_back(entry);
      id_count[core][request.id]++;
      total_outstanding++;
      accepted++;
    endfunction

    function void mark_quiet();
      if (total_outstanding == 0)
        last_quiet = now_ps();
    endfunction

    function void respond(int core, bit [3:0] id, translation_result result, longint cycle);
      translation_result options[$];
      int first = -1;
      for (int i = 0; i < outstanding[core].size(); i++) begin
        outstanding_request entry = outstanding[core][i];
        if (entry.request.id != id)
          continue;
        if (first < 0)
          first = i;
        model.candidates(entry.request.key, entry.request.access, now_ps(), entry.t_quiet, options);
        foreach (options[k])
          if (options[k] == result) begin
            if (options.size() > 1)
              ambiguous++;
            retire(core, i, result, cycle);
            return;
          end
      end
      if (first < 0) begin
        mismatch($sformatf("core %0d response id %0h with no request outstanding: %s", core, id, result_text(result)));
        return;
      end
      begin
        outstanding_request entry = outstanding[core][first];
        string text = "";
        model.candidates(entry.request.key, entry.request.access, now_ps(), entry.t_quiet, options);
        foreach (options[k])
          text = {text, " [", result_text(options[k]), "]"};
        mismatch($sformatf("core %0d id %0h serial %0d %s access %0d accepted at cycle %0d: got %s, allowed%s",
                           core, id, entry.request.serial, key_text(entry.request.key), entry.request.access,
                           entry.cycle_accept, result_text(result), text));
        retire(core, first, result, cycle);
      end
    endfunction

    function void retire(int core, int index, translation_result result, longint cycle);
      outstanding_request entry = outstanding[core][index];
      answers[entry.request.serial] = result;
      answer_cycle[entry.request.serial] = cycle;
      answer_latency[entry.request.serial] = cycle - entry.cycle_accept;
      last_latency = cycle - entry.cycle_accept;
      last_result = result;
      fault_seen[result.fault]++;
      id_count[core][entry.request.id]--;
      outstanding[core].delete(index);
      total_outstanding--;
      responded++;
    endfunction

    function void flush();
      for (int core = 0; core < 4; core++) begin
        outstanding[core].delete();
        for (int id = 0; id < 16; id++)
          id_count[core][id] = 0;
      end
      total_outstanding = 0;
    endfunction

    function void show_outstanding();
      for (int core = 0; core < 4; core++)
        foreach (outstanding[core][i])
          $display("  outstanding: core %0d id %0h serial %0d %s access %0d accepted at cycle %0d", core,
                   outstanding[core][i].request.id, outstanding[core][i].request.serial,
                   key_text(outstanding[core][i].request.key), outstanding[core][i].request.access,
                   outstanding[core][i].cycle_accept);
    endfunction

    function longint oldest_cycle();
      longint oldest = -1;
      for (int core = 0; core < 4; core++)
        if (outstanding[core].size() > 0 && (oldest < 0 || outstanding[core][0].cycle_accept < oldest))
          oldest = outstanding[core][0].cycle_accept;
      return oldest;
    endfunction

  endclass

endpackage
