// =============================================================================
// owner_map.sv : active and pending owner maps, switch state
// =============================================================================

module owner_map
  import tse_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  input  logic                                                        pmap_write,
  input  logic [2:0]                                                  map_instance,
  input  logic [4:0]                                                  map_slot,
  input  logic [MAP_ENTRY_BITS-1:0]                                   pmap_wdata,
  input  logic                                                        map_commit,
  input  logic                                                        map_force,
  input  logic                                                        switch_request,
  output logic [MAP_ENTRY_BITS-1:0]                                   pmap_rdata,
  output logic [MAP_ENTRY_BITS-1:0]                                   amap_rdata,

  // ---------------------------------------------------------------------------
  // Read ports of the list build and the resize controller
  // ---------------------------------------------------------------------------
  // Each answers in the cycle after its index.
  input  logic [2:0]                                                  scan_instance,
  input  logic [4:0]                                                  scan_slot,
  output logic [MAP_ENTRY_BITS-1:0]                                   scan_entry,
  input  logic [2:0]                                                  lookup_instance,
  input  logic [4:0]                                                  lookup_slot,
  output logic [MAP_ENTRY_BITS-1:0]                                   lookup_active,
  output logic [MAP_ENTRY_BITS-1:0]                                   lookup_pending,

  // ---------------------------------------------------------------------------
  // List build
  // ---------------------------------------------------------------------------
  output logic build_start,
  output logic build_bank,
  input  logic build_done,
  input  logic build_ok,

  // ---------------------------------------------------------------------------
  // Switch
  // ---------------------------------------------------------------------------
  input  logic       map_switch,
  input  logic       switch_immediate,
  input  logic       mf_parity,
  input  logic       lanes_in_current_mf,
  output logic [1:0] bank_for_parity,
  output logic       source_bank,
  output logic       pending_ready,
  output logic       map_error,
  output logic       map_error_event,
  output logic       switch_pending,
  output logic       switch_busy,
  output logic       lanes_passed,
  output logic       map_version,
  output logic       switch_done_event
);

  logic [1:0][NUM_INSTANCES-1:0][NUM_SLOTS-1:0][MAP_ENTRY_BITS-1:0] map_bank;

  logic       active_bank;
  logic       old_parity;
  logic       switched;
  logic [1:0] settle;
  logic       building;
  logic       build_dirty;
  logic       commit_waiting;

  // ---------------------------------------------------------------------------
  // Map storage
  // ---------------------------------------------------------------------------
  // The active map is the bank that active_bank names and the pending map
  // the other one, so a switch only flips active_bank.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      map_bank <= '0;
    end else if (pmap_write && !map_switch) begin
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        for (int s = 0; s < NUM_SLOTS; s++) begin
          if ((map_instance == 3'(i)) && (map_slot == 5'(s))) begin
            map_bank[!active_bank][i][s] <= pmap_wdata;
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

  logic [1:0][NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] register_slots;
  logic [1:0][NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] scan_slots;
  logic [1:0][NUM_INSTANCES-1:0][MAP_ENTRY_BITS-1:0] lookup_slots;
  logic [2:0]                                        register_instance;
  logic [2:0]                                        scan_instance_held;
  logic [2:0]                                        lookup_instance_held;

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 2; b++) begin
      register_slots[b] <= slot_entries(map_bank[b], map_slot);
      scan_slots[b]     <= slot_entries(map_bank[b], scan_slot);
      lookup_slots[b]   <= slot_entries(map_bank[b], lookup_slot);
    end
    register_instance    <= map_instance;
    scan_instance_held   <= scan_instance;
    lookup_instance_held <= lookup_instance;
  end

  logic [1:0][MAP_ENTRY_BITS-1:0] register_entry;
  logic [1:0][MAP_ENTRY_BITS-1:0] scan_bank_entry;
  logic [1:0][MAP_ENTRY_BITS-1:0] lookup_entry;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      register_entry[b]  = instance_entry(register_slots[b], register_instance);
      scan_bank_entry[b] = instance_entry(scan_slots[b], scan_instance_held);
      lookup_entry[b]    = instance_entry(lookup_slots[b], lookup_instance_held);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pmap_rdata <= '0;
      amap_rdata <= '0;
    end else begin
      pmap_rdata <= register_entry[!active_bank];
      amap_rdata <= register_entry[active_bank];
    end
  end

  assign scan_entry     = scan_bank_entry[!active_bank];
  assign lookup_active  = lookup_entry[active_bank];
  assign lookup_pending = lookup_entry[!active_bank];

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------
  // A commit that arrives while a switch is outstanding is held until the
  // old lists are released, because it is built into the bank they occupy.
  logic commit_go;

  assign commit_go   = (map_commit || commit_waiting) && !switch_busy;
  assign build_start = commit_go;
  assign build_bank  = !active_bank;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      building        <= 1'b0;
      build_dirty     <= 1'b0;
      commit_waiting  <= 1'b0;
      pending_ready   <= 1'b0;
      map_error       <= 1'b0;
      map_error_event <= 1'b0;
    end else begin
      map_error_event <= 1'b0;
      if (commit_go) begin
        building       <= 1'b1;
        build_dirty    <= 1'b0;
        commit_waiting <= 1'b0;
        pending_ready  <= 1'b0;
        map_error      <= 1'b0;
      end else begin
        if (map_commit) begin
          commit_waiting <= 1'b1;
        end
        if (pmap_write) begin
          build_dirty   <= 1'b1;
          pending_ready <= 1'b0;
        end
        if (map_switch) begin
          pending_ready <= 1'b0;
        end
        if (building && build_done) begin
          building        <= 1'b0;
          pending_ready   <= build_ok && !build_dirty && !pmap_write;
          map_error       <= !build_ok;
          map_error_event <= !build_ok;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Switch and list banks
  // ---------------------------------------------------------------------------
  // The lanes' state is one cycle late against mf_parity, so the pass check
  // waits two cycles after a switch before it trusts the lanes.
  logic request_go;

  assign request_go = (map_force || switch_request) && pending_ready && !switch_busy;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active_bank       <= 1'b0;
      old_parity        <= 1'b0;
      switched          <= 1'b0;
      settle            <= '0;
      switch_pending    <= 1'b0;
      lanes_passed      <= 1'b0;
      switch_done_event <= 1'b0;
    end else begin
      switch_done_event <= map_switch;
      if (request_go) begin
        switch_pending <= 1'b1;
      end
      if (map_switch) begin
        switch_pending <= 1'b0;
        active_bank    <= !active_bank;
        old_parity     <= mf_parity;
        switched       <= !switch_immediate;
        lanes_passed   <= switch_immediate;
        settle         <= '0;
      end else if (switched) begin
        if (settle != 2'd2) begin
          settle <= settle + 2'd1;
        end else if (lanes_in_current_mf) begin
          switched     <= 1'b0;
          lanes_passed <= 1'b1;
        end
      end
    end
  end

  assign bank_for_parity[0] = (switched && (old_parity == 1'b0)) ? !active_bank : active_bank;
  assign bank_for_parity[1] = (switched && (old_parity == 1'b1)) ? !active_bank : active_bank;
  assign source_bank        = switch_pending ? !active_bank : active_bank;
  assign switch_busy        = switch_pending || switched;
  assign map_version        = active_bank;

endmodule
