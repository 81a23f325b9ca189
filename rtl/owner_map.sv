// =============================================================================
// owner_map.sv : active and pending owner maps, switch state
// =============================================================================

module owner_map
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 8
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic flush,

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  input  logic                                                        pmap_write,
  input  logic [2:0]                                                  map_instance,
  input  logic [4:0]                                                  map_slot,
  input  logic [MAP_ENTRY_BITS-1:0]                                   pmap_wdata,
  input  logic                                                        map_commit,
  input  logic                                                        map_force,
  input  logic [NUM_CHANNELS-1:0]                                     force_mask,
  input  logic [NUM_CHANNELS-1:0]                                     withdraw,
  input  logic [NUM_CHANNELS-1:0]                                     exchange_busy,
  output logic [MAP_ENTRY_BITS-1:0]                                   pmap_rdata,
  output logic [MAP_ENTRY_BITS-1:0]                                   amap_rdata,

  // ---------------------------------------------------------------------------
  // Read ports of the commit check and the resize controller
  // ---------------------------------------------------------------------------
  // Each answers in the cycle after its index.
  input  logic [2:0]                                                  scan_instance,
  input  logic [4:0]                                                  scan_slot,
  output logic [MAP_ENTRY_BITS-1:0]                                   scan_active,
  output logic [MAP_ENTRY_BITS-1:0]                                   scan_pending,
  input  logic [2:0]                                                  lookup_instance,
  input  logic [4:0]                                                  lookup_slot,
  output logic [MAP_ENTRY_BITS-1:0]                                   lookup_active,
  output logic [MAP_ENTRY_BITS-1:0]                                   lookup_pending,

  // ---------------------------------------------------------------------------
  // Commit check
  // ---------------------------------------------------------------------------
  output logic                                                        check_start,
  input  logic                                                        check_done,
  input  logic                                                        check_ok,
  input  logic [NUM_CHANNELS-1:0]                                     check_changed,

  // ---------------------------------------------------------------------------
  // Switch request and lane lists
  // ---------------------------------------------------------------------------
  input  logic                                                        switch_request,
  input  logic [MAP_MASK_BITS-1:0]                                    map_mask,
  output logic                                                        force_go,
  output logic [NUM_CHANNELS-1:0]                                     force_channels,
  output logic                                                        build_start,
  output logic                                                        build_bank,
  input  logic                                                        build_done,
  output logic                                                        walk_valid,
  output logic                                                        walk_last,
  output logic [4:0]                                                  walk_slot,
  output logic [1:0]                                                  walk_pair,
  output logic [1:0][MAP_ENTRY_BITS-1:0]                              walk_entry,

  // ---------------------------------------------------------------------------
  // Switch
  // ---------------------------------------------------------------------------
  input  logic                    map_switch,
  input  logic                    switch_immediate,
  input  logic                    mf_parity,
  input  logic                    lanes_in_current_mf,
  output logic [1:0]              bank_for_parity,
  output logic                    switch_ready,
  output logic                    pending_ready,
  output logic                    map_error,
  output logic                    map_error_event,
  output logic                    switch_pending,
  output logic                    lanes_passed,
  output logic                    map_version,
  output logic                    switch_done_event,
  output logic                    switch_error,
  output logic                    switch_error_event,
  output logic [NUM_CHANNELS-1:0] switch_due,
  output logic [NUM_CHANNELS-1:0] outstanding,
  output logic [NUM_CHANNELS-1:0] write_locked,
  output logic [NUM_CHANNELS-1:0] last_mask
);

  logic [NUM_INSTANCES-1:0][NUM_SLOTS-1:0][MAP_ENTRY_BITS-1:0] active_map;
  logic [NUM_INSTANCES-1:0][NUM_SLOTS-1:0][MAP_ENTRY_BITS-1:0] pending_map;
  logic [NUM_INSTANCES-1:0][NUM_SLOTS-1:0][MAP_ENTRY_BITS-1:0] next_map;

  // ---------------------------------------------------------------------------
  // Switch rule for each slot
  // ---------------------------------------------------------------------------
  // The mask holds still from the request to the strobe, so its lookups are
  // registered and the next map settles a cycle after the request. A join
  // onto a slot that a channel outside the mask still holds leaves the slot
  // unallocated, because the far end has already switched it and its words
  // are no longer the old owner's.
  logic [NUM_INSTANCES-1:0][NUM_SLOTS-1:0] active_in_mask;
  logic [NUM_INSTANCES-1:0][NUM_SLOTS-1:0] pending_in_mask;
  logic [NUM_INSTANCES-1:0][NUM_SLOTS-1:0] conflict;

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        active_in_mask[i][s]  <= active_map[i][s][MAP_ENTRY_BITS-1] &&
                                 map_mask[active_map[i][s][MAP_CHANNEL_BITS-1:0]];
        pending_in_mask[i][s] <= pending_map[i][s][MAP_ENTRY_BITS-1] &&
                                 map_mask[pending_map[i][s][MAP_CHANNEL_BITS-1:0]];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        logic active_valid;
        logic pending_valid;
        active_valid  = active_map[i][s][MAP_ENTRY_BITS-1];
        pending_valid = pending_map[i][s][MAP_ENTRY_BITS-1];
        conflict[i][s] = active_valid && !active_in_mask[i][s] && pending_in_mask[i][s];
        if (active_in_mask[i][s]) begin
          next_map[i][s] = (pending_in_mask[i][s] || !pending_valid) ? pending_map[i][s] : '0;
        end else if (pending_in_mask[i][s]) begin
          next_map[i][s] = active_valid ? '0 : pending_map[i][s];
        end else begin
          next_map[i][s] = active_map[i][s];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Map storage
  // ---------------------------------------------------------------------------
  // A switch reads the pending map as it stood before a write in the same
  // cycle, and that write still lands in the pending copy.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active_map  <= '0;
      pending_map <= '0;
    end else begin
      if (map_switch) begin
        active_map <= next_map;
      end
      if (pmap_write) begin
        for (int i = 0; i < NUM_INSTANCES; i++) begin
          for (int s = 0; s < NUM_SLOTS; s++) begin
            if ((map_instance == 3'(i)) && (map_slot == 5'(s))) begin
              pending_map[i][s] <= pmap_wdata;
            end
          end
        end
      end
    end
  end

  // Reads are an AND-OR over a decoded index, taken in two registered steps:
  // the slot within each instance, then the instance. The map spreads over
  // the spine, and a read across all 160 entries in one cycle missed the
  // clock by 140 ps after routing. A slot number past the last reads as zero.
  function automatic logic [NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] slot_entries(
    input logic [NUM_INSTANCES-1:0][NUM_SLOTS-1:0][MAP_ENTRY_BITS-1:0] map,
    input logic [4:0]                                                  index_slot
  );
    logic [NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] entries;
    entries = '0;
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (index_slot == 5'(s)) begin
          entries[i] = entries[i] | map[i][s];
        end
      end
    end
    return entries;
  endfunction

  function automatic logic [MAP_ENTRY_BITS-1:0] instance_entry(
    input logic [NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] entries,
    input logic [2:0]                                   index_instance
  );
    logic [MAP_ENTRY_BITS-1:0] entry;
    entry = '0;
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      if (index_instance == 3'(i)) begin
        entry = entry | entries[i];
      end
    end
    return entry;
  endfunction

  logic [NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] register_active_slots;
  logic [NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] register_pending_slots;
  logic [NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] scan_active_slots;
  logic [NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] scan_pending_slots;
  logic [NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] lookup_active_slots;
  logic [NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] lookup_pending_slots;
  logic [2:0]                                   register_instance;
  logic [2:0]                                   scan_instance_held;
  logic [2:0]                                   lookup_instance_held;

  always_ff @(posedge clk_core) begin
    register_active_slots  <= slot_entries(active_map, map_slot);
    register_pending_slots <= slot_entries(pending_map, map_slot);
    scan_active_slots      <= slot_entries(active_map, scan_slot);
    scan_pending_slots     <= slot_entries(pending_map, scan_slot);
    lookup_active_slots    <= slot_entries(active_map, lookup_slot);
    lookup_pending_slots   <= slot_entries(pending_map, lookup_slot);
    register_instance      <= map_instance;
    scan_instance_held     <= scan_instance;
    lookup_instance_held   <= lookup_instance;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pmap_rdata <= '0;
      amap_rdata <= '0;
    end else begin
      pmap_rdata <= instance_entry(register_pending_slots, register_instance);
      amap_rdata <= instance_entry(register_active_slots, register_instance);
    end
  end

  assign scan_active    = instance_entry(scan_active_slots, scan_instance_held);
  assign scan_pending   = instance_entry(scan_pending_slots, scan_instance_held);
  assign lookup_active  = instance_entry(lookup_active_slots, lookup_instance_held);
  assign lookup_pending = instance_entry(lookup_pending_slots, lookup_instance_held);

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------
  // The check reads the active map, so it waits while a switch is pending
  // and starts again after the strobe when a request meets it. A PMAP write
  // ends the check, running or waiting, without a verdict.
  logic checking;
  logic commit_waiting;

  assign check_start = (map_commit || (commit_waiting && !pmap_write)) && !switch_pending && !map_switch;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checking        <= 1'b0;
      commit_waiting  <= 1'b0;
      pending_ready   <= 1'b0;
      map_error       <= 1'b0;
      map_error_event <= 1'b0;
    end else begin
      map_error_event <= 1'b0;
      if (check_start) begin
        checking       <= 1'b1;
        commit_waiting <= 1'b0;
        pending_ready  <= 1'b0;
        map_error      <= 1'b0;
      end else begin
        if (map_commit) begin
          commit_waiting <= 1'b1;
        end
        if (map_switch) begin
          pending_ready <= 1'b0;
        end
        if (pmap_write) begin
          checking       <= 1'b0;
          commit_waiting <= 1'b0;
          pending_ready  <= 1'b0;
        end else if (checking && (switch_request || switch_pending)) begin
          checking       <= 1'b0;
          commit_waiting <= 1'b1;
        end else if (checking && check_done) begin
          checking        <= 1'b0;
          pending_ready   <= check_ok;
          map_error       <= !check_ok;
          map_error_event <= !check_ok;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Switch request and list build
  // ---------------------------------------------------------------------------
  // The lists are built into the bank that the lanes do not use, so a build
  // waits until the lanes have passed the last switch. A second request
  // before the strobe merges its mask and builds again.
  logic list_bank;
  logic switched;
  logic build_wanted;
  logic building;
  logic lists_ready;

  assign force_channels = force_mask & switch_due;
  assign force_go       = map_force && pending_ready && !switch_pending && !switched;
  assign build_start    = build_wanted && !switched;
  assign build_bank     = !list_bank;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
      build_wanted   <= 1'b0;
      building       <= 1'b0;
      lists_ready    <= 1'b0;
    end else if (map_switch) begin
      switch_pending <= 1'b0;
      build_wanted   <= 1'b0;
      building       <= 1'b0;
      lists_ready    <= 1'b0;
    end else begin
      if (switch_request) begin
        switch_pending <= 1'b1;
        build_wanted   <= 1'b1;
        lists_ready    <= 1'b0;
      end else if (build_start) begin
        build_wanted <= 1'b0;
        building     <= 1'b1;
      end else if (building && build_done) begin
        building    <= 1'b0;
        lists_ready <= 1'b1;
      end
    end
  end

  assign switch_ready = switch_pending && lists_ready;

  // ---------------------------------------------------------------------------
  // Walk of the next map
  // ---------------------------------------------------------------------------
  // The builders sit beside their lanes at the far end of the spine, so the
  // next map stays here and is sent to them two entries a cycle in client
  // order (slot, then instance). A builder keeps the entries of its own
  // lane. The walk selects the slot in one registered step and the instance
  // pair in the next, as the read ports do, and a new start drops whatever
  // the old walk still holds.
  logic       walking;
  logic [4:0] walk_index_slot;
  logic [1:0] walk_index_pair;
  logic       walk_index_last;

  assign walk_index_last = (walk_index_slot == 5'(NUM_SLOTS - 1)) && (walk_index_pair == 2'd3);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (build_start) begin
      walking <= 1'b1;
    end else if (walk_index_last) begin
      walking <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || build_start) begin
      walk_index_slot <= '0;
      walk_index_pair <= '0;
    end else if (walking) begin
      walk_index_pair <= walk_index_pair + 2'd1;
      if (walk_index_pair == 2'd3) begin
        walk_index_slot <= walk_index_slot + 5'd1;
      end
    end
  end

  logic                                         slot_valid;
  logic                                         slot_last;
  logic [4:0]                                   slot_index;
  logic [1:0]                                   slot_pair;
  logic [NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] slot_next;

  always_ff @(posedge clk_core) begin
    if (!rst_n || build_start) begin
      slot_valid <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      slot_valid <= walking;
      walk_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    slot_last  <= walk_index_last;
    slot_index <= walk_index_slot;
    slot_pair  <= walk_index_pair;
    slot_next  <= slot_entries(next_map, walk_index_slot);
  end

  always_ff @(posedge clk_core) begin
    walk_last  <= slot_last;
    walk_slot  <= slot_index;
    walk_pair  <= slot_pair;
    for (int k = 0; k < 2; k++) begin
      walk_entry[k] <= '0;
      for (int p = 0; p < NUM_INSTANCES / 2; p++) begin
        if (slot_pair == 2'(p)) begin
          walk_entry[k] <= slot_next[2 * p + k];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Switch and passing
  // ---------------------------------------------------------------------------
  // The lanes' state is one cycle late against mf_parity, so the pass check
  // waits two cycles after a switch before it trusts the lanes.
  logic                    old_parity;
  logic [1:0]              settle;
  logic                    passing;
  logic [NUM_CHANNELS-1:0] waiting_pass;

  assign passing = switched && !map_switch &&
                   (flush || ((settle == 2'd2) && lanes_in_current_mf));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      list_bank          <= 1'b0;
      old_parity         <= 1'b0;
      switched           <= 1'b0;
      settle             <= '0;
      lanes_passed       <= 1'b0;
      switch_done_event  <= 1'b0;
      switch_error       <= 1'b0;
      switch_error_event <= 1'b0;
      switch_due         <= '0;
      waiting_pass       <= '0;
      last_mask          <= '0;
    end else begin
      switch_done_event  <= map_switch;
      switch_error_event <= map_switch && (|conflict);
      if (check_start) begin
        switch_error <= 1'b0;
      end
      if (map_switch) begin
        list_bank    <= !list_bank;
        old_parity   <= mf_parity;
        switched     <= !switch_immediate;
        lanes_passed <= switch_immediate;
        settle       <= '0;
        switch_due   <= switch_due & ~map_mask[NUM_CHANNELS-1:0];
        waiting_pass <= switch_immediate ? '0 : (waiting_pass | map_mask[NUM_CHANNELS-1:0]);
        last_mask    <= map_mask[NUM_CHANNELS-1:0];
        if (|conflict) begin
          switch_error <= 1'b1;
        end
      end else begin
        if (checking && check_done && check_ok && !pmap_write && !switch_request && !switch_pending) begin
          switch_due <= switch_due | check_changed;
        end else if (pmap_write) begin
          switch_due <= switch_due & ~withdraw;
        end
        if (passing) begin
          switched     <= 1'b0;
          lanes_passed <= 1'b1;
          waiting_pass <= '0;
        end else if (switched && (settle != 2'd2)) begin
          settle <= settle + 2'd1;
        end
      end
    end
  end

  // A channel with a switch due may still be withdrawn by a PMAP write while
  // its exchange has not started and no pending switch holds it.
  assign outstanding        = switch_due | waiting_pass;
  assign write_locked       = waiting_pass | (switch_due & exchange_busy) |
                              (switch_pending ? (switch_due & map_mask[NUM_CHANNELS-1:0]) : '0);
  assign bank_for_parity[0] = (switched && (old_parity == 1'b0)) ? !list_bank : list_bank;
  assign bank_for_parity[1] = (switched && (old_parity == 1'b1)) ? !list_bank : list_bank;
  assign map_version        = list_bank;

endmodule
