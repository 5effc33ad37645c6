module mfs_scoreboard
  import mfs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [CORES-1:0][1:0][SLOTS*COLUMNS-1:0] read_entry_select,
  input  logic [CORES-1:0][1:0][ROW_BITS-1:0]     read_entry_row,
  output logic [CORES-1:0][1:0]                   read_entry_pass,

  input  logic [CORES-1:0][SLOTS-1:0]             write_slot,
  input  logic [CORES-1:0][ROW_BITS-1:0]          write_row,
  input  logic [CORES-1:0][WRITE_ENTRIES-1:0][SLOTS-1:0] write_entry_slot,
  input  logic [CORES-1:0][WRITE_ENTRIES-1:0][COLUMNS-1:0] write_entry_column,
  input  logic [CORES-1:0][WRITE_ENTRIES-1:0][CORES-1:0][SLOTS*COLUMNS-1:0] write_entry_select,
  input  logic [CORES-1:0][WRITE_ENTRIES-1:0][ROW_BITS-1:0] write_entry_row,
  input  logic [CORES-1:0][WRITE_ENTRIES-1:0]     write_entry_open,
  output logic [CORES-1:0][WRITE_ENTRIES-1:0]     write_entry_pass,

  input  logic [CORES-1:0]                        write_send,
  input  logic [CORES-1:0][BANKS-1:0]             write_head_bank,
  input  logic [CORES-1:0][COLUMNS-1:0]           write_head_column,
  input  logic [CORES-1:0][BANKS-1:0]             write_done,

  input  logic [CORES-1:0]                        message_valid,
  input  logic [CORES-1:0][1:0]                   message_type,
  input  logic [CORES-1:0][1:0]                   message_slot,
  input  logic [CORES-1:0][2:0]                   message_column,
  input  logic [CORES-1:0][SLOTS*COLUMNS-1:0]     message_select,
  input  logic [CORES-1:0][ROW_BITS-1:0]          message_row,
  input  logic [CORES-1:0][SLOTS-1:0][ROW_BITS-1:0] message_slot_row,
  input  logic [CORES-1:0]                        message_release,
  input  logic [CORES-1:0]                        message_accept_commit,
  output logic [CORES-1:0]                        message_open,

  output logic [SLOTS-1:0]                        clear_slots
);

  localparam int COMMIT_DEPTH = 4;
  localparam int PENDING_BITS = $clog2(QUEUE_DEPTH + 4);
  localparam int ENTRIES = SLOTS * COLUMNS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // row table, indexed by {slot, column}
  logic [ENTRIES-1:0][COUNT_BITS-1:0]            committed;
  logic [CORES-1:0][ENTRIES-1:0][COUNT_BITS-1:0] released;
  logic [SLOTS-1:0][ROW_BITS-1:0]                depth;
  logic [SLOTS-1:0][CORES-1:0]                   readers;

  logic                                          is_config;
  logic                                          clear_valid;
  logic [1:0]                                    clear_slot;
  logic                                          depth_write;
  logic                                          readers_write;
  logic [CORES-1:0]                              is_commit;
  logic [CORES-1:0]                              is_release;
  logic [CORES-1:0][ENTRY_BITS-1:0]              message_entry;
  logic [CORES-1:0][COMMIT_DEPTH-1:0]            queue_advance;
  logic [CORES-1:0][COMMIT_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry_all;
  logic [ENTRIES-1:0]                            advanced_entries;

  // configuration messages
  assign is_config = message_valid[0] && (message_type[0] == MSG_CONFIG);
  assign depth_write = is_config && (message_column[0] == REG_DEPTH);
  assign readers_write = is_config && (message_column[0] == REG_READERS);
  assign clear_valid = is_config && (message_column[0] == REG_CLEAR);
  assign clear_slot = message_slot[0];
  assign clear_slots = clear_valid ? (SLOTS'(1) << clear_slot) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth <= '0;
      readers <= '0;
    end
    else begin
      if (depth_write)
        depth[message_slot[0]] <= message_row[0];
      if (readers_write)
        readers[message_slot[0]] <= message_row[0][CORES-1:0];
    end
  end

  for (genvar k = 0; k < CORES; k++) begin : core
    logic                                               sent;
    logic [BANKS-1:0]                                   sent_bank;
    logic [SLOTS-1:0]                                   sent_slot;
    logic [COLUMNS-1:0]                                 sent_column;
    logic [ROW_BITS-1:0]                                sent_row;
    logic [BANKS-1:0][PENDING_BITS-1:0]                 pending;
    logic [BANKS-1:0][PENDING_BITS-1:0]                 pending_next;

    logic [COMMIT_DEPTH-1:0]                            queue_valid;
    logic [COMMIT_DEPTH-1:0][ENTRY_BITS-1:0]            queue_entry;
    logic [COMMIT_DEPTH-1:0][ROW_BITS-1:0]              queue_row;
    logic [COMMIT_DEPTH-1:0]                            queue_voided;
    logic [COMMIT_DEPTH-1:0][BANKS-1:0][PENDING_BITS-1:0] queue_remaining;
    logic [COMMIT_DEPTH-1:0][1:0]                       queue_port_wait;
    logic [COMMIT_DEPTH-1:0][COUNT_BITS-1:0]            queue_count;
    logic [COMMIT_DEPTH-1:0]                            queue_equal;
    logic [COMMIT_DEPTH-1:0]                            queue_above;
    logic [COMMIT_DEPTH-1:0]                            queue_written;
    logic [COMMIT_DEPTH-1:0]                            queue_complete;
    logic [COMMIT_DEPTH-1:0]                            queue_arrive;
    logic [COMMIT_DEPTH-1:0]                            queue_valid_next;
    logic [2:0]                                         queue_taken;

    logic                                               arriving;
    logic [WRITE_ENTRIES-1:0]                           entry_match;
    logic [1:0]                                         arriving_port_wait;
    logic                                               arriving_written;
    logic [COUNT_BITS-1:0]                              message_count;
    logic [COUNT_BITS-1:0]                              arriving_count;
    logic                                               arriving_equal;
    logic                                               arriving_above;

    // read check
    // Each of the port's two read entries is checked, and the port selects
    // the head's result. Lookups are written as AND-OR over the entries,
    // because an indexed select of a packed table is synthesized as a
    // shifter.
    for (genvar i = 0; i < 2; i++) begin : read_entry
      logic [COUNT_BITS-1:0] read_count;

      always_comb begin
        read_count = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (read_entry_select[k][i][e])
            read_count = read_count | committed[e];
        end
      end
      assign read_entry_pass[k][i] = read_count > COUNT_BITS'(read_entry_row[k][i]);
    end

    // write check
    // Each of the port's write entries is checked in every cycle, and
    // the port registers the results. released + depth > row is tested as
    // released + depth + ~row >= 256 in one carry-save step, so the depth
    // select and the row run beside the lookup and only one carry chain
    // follows it.
    for (genvar i = 0; i < WRITE_ENTRIES; i++) begin : write_entry
      logic [ROW_BITS-1:0]              write_depth;
      logic                             write_below;
      logic [CORES-1:0]                 write_readers;
      logic [CORES-1:0][COUNT_BITS-1:0] write_released;
      logic [CORES-1:0]                 write_blocked;

      always_comb begin
        write_depth = '0;
        write_readers = '0;
        for (int s = 0; s < SLOTS; s++) begin
          if (write_entry_slot[k][i][s]) begin
            write_depth = write_depth | depth[s];
            write_readers = write_readers | readers[s];
          end
        end
      end

      assign write_below = write_entry_row[k][i] < write_depth;

      for (genvar j = 0; j < CORES; j++) begin : reader
        logic [COUNT_BITS:0] operand_count;
        logic [COUNT_BITS:0] operand_depth;
        logic [COUNT_BITS:0] operand_row;
        logic [COUNT_BITS:0] partial_sum;
        logic [COUNT_BITS:0] partial_carry;
        logic [1:0]          total_high;

        always_comb begin
          write_released[j] = '0;
          for (int e = 0; e < ENTRIES; e++) begin
            if (write_entry_select[k][i][j][e])
              write_released[j] = write_released[j] | released[j][e];
          end
        end

        assign operand_count = {1'b0, write_released[j]};
        assign operand_depth = {2'b0, write_depth};
        assign operand_row = {2'b0, ~write_entry_row[k][i]};
        assign partial_sum = operand_count ^ operand_depth ^ operand_row;
        assign partial_carry = ((operand_count & operand_depth) | (operand_count & operand_row) | (operand_depth & operand_row)) << 1;
        assign total_high = 2'((partial_sum + partial_carry) >> ROW_BITS);
        assign write_blocked[j] = write_readers[j] && (total_high == '0);
      end

      assign write_entry_pass[k][i] = write_below || (write_blocked == '0);
    end

    // writes on their way to each bank
    // A write is counted from the cycle after it leaves the port, so a write
    // that waits in the port for a release is in no count, and no commit of
    // another row waits for it. A bank acknowledges a write two cycles or
    // more after it is sent.
    always_ff @(posedge clk) begin
      if (!rst_n)
        sent <= 1'b0;
      else
        sent <= write_send[k];
    end

    always_ff @(posedge clk) begin
      sent_bank <= write_head_bank[k];
      sent_slot <= write_slot[k];
      sent_column <= write_head_column[k];
      sent_row <= write_row[k];
    end

    for (genvar b = 0; b < BANKS; b++) begin : bank
      assign pending_next[b] = pending[b] + PENDING_BITS'(sent && sent_bank[b]) - PENDING_BITS'(write_done[k][b]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending <= '0;
      else
        pending <= pending_next;
    end

    // messages
    assign message_entry[k] = {message_slot[k], message_column[k]};
    assign is_release[k] = message_release[k];
    assign is_commit[k] = message_valid[k] && (message_type[k] == MSG_COMMIT);

    // arriving commit
    // It waits for the writes already on their way, which never wait for a
    // count, and for the writes of its own row that are still in the port.
    // A commit of the cleared slot in the message register is dropped like
    // a message of type 3.
    assign arriving = is_commit[k] && !(clear_valid && (message_slot[k] == clear_slot));

    for (genvar i = 0; i < WRITE_ENTRIES; i++) begin : port_entry
      assign entry_match[i] = write_entry_open[k][i] && write_entry_slot[k][i][message_slot[k]] && write_entry_column[k][i][message_column[k]] && (write_entry_row[k][i] == message_row[k]);
    end

    assign arriving_port_wait = 2'($countones(entry_match));
    assign arriving_written = (pending_next == '0) && (arriving_port_wait == '0);

    always_comb begin
      message_count = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (message_select[k][e])
          message_count = message_count | committed[e];
      end
    end

    assign arriving_count = count_after(message_count, message_entry[k]);
    assign arriving_equal = equal_after(message_count, message_entry[k], message_row[k]);
    assign arriving_above = above_after(message_count, message_entry[k], message_row[k]);

    // the arriving commit takes the lowest free entry
    always_comb begin
      queue_arrive = '0;
      for (int i = COMMIT_DEPTH - 1; i >= 0; i--) begin
        if (arriving && !queue_valid[i])
          queue_arrive = COMMIT_DEPTH'(1) << i;
      end
    end

    // commit queue
    // Every entry completes on its own, so a commit that waits for a lower
    // row of another core holds no other commit. Each entry keeps its
    // committed count and its compares in registers, formed for the entry
    // that stays and for the commit that arrives, so that a clear or a
    // completing commit only selects among them.
    for (genvar i = 0; i < COMMIT_DEPTH; i++) begin : entry
      logic                                 sent_match;
      logic [1:0]                           port_wait_kept;
      logic [BANKS-1:0][PENDING_BITS-1:0]   remaining_kept;
      logic                                 voided_kept;
      logic [COUNT_BITS-1:0]                count_kept;
      logic                                 equal_kept;
      logic                                 above_kept;
      logic                                 written_kept;

      assign queue_advance[k][i] = queue_valid[i] && !queue_voided[i] && queue_written[i] && queue_equal[i];
      assign queue_complete[i] = queue_valid[i] && (queue_voided[i] || queue_advance[k][i] || queue_above[i]);
      assign queue_valid_next[i] = (queue_valid[i] && !queue_complete[i]) || queue_arrive[i];
      assign queue_entry_all[k][i] = queue_entry[i];

      // A write of the commit's row that leaves the port joins its bank
      // behind the core's writes already on the way there, so the commit
      // then waits for the whole count of that bank.
      assign sent_match = sent && (queue_port_wait[i] != '0) && sent_slot[queue_entry[i][ENTRY_BITS-1:ENTRY_BITS-2]] && sent_column[queue_entry[i][ENTRY_BITS-3:0]] && (sent_row == queue_row[i]);
      assign port_wait_kept = queue_port_wait[i] - 2'(sent_match);

      for (genvar b = 0; b < BANKS; b++) begin : bank
        always_comb begin
          if (sent_match && sent_bank[b])
            remaining_kept[b] = pending_next[b];
          else if (write_done[k][b] && (queue_remaining[i][b] != '0))
            remaining_kept[b] = queue_remaining[i][b] - PENDING_BITS'(1);
          else
            remaining_kept[b] = queue_remaining[i][b];
        end
      end

      assign voided_kept = queue_voided[i] || (clear_valid && (queue_entry[i][ENTRY_BITS-1:ENTRY_BITS-2] == clear_slot));
      assign count_kept = count_after(queue_count[i], queue_entry[i]);
      assign equal_kept = equal_after(queue_count[i], queue_entry[i], queue_row[i]);
      assign above_kept = above_after(queue_count[i], queue_entry[i], queue_row[i]);
      assign written_kept = (remaining_kept == '0) && (port_wait_kept == '0);

      always_ff @(posedge clk) begin
        if (!rst_n)
          queue_valid[i] <= 1'b0;
        else
          queue_valid[i] <= queue_valid_next[i];
      end

      always_ff @(posedge clk) begin
        if (queue_arrive[i]) begin
          queue_entry[i] <= message_entry[k];
          queue_row[i] <= message_row[k];
          queue_voided[i] <= 1'b0;
          queue_remaining[i] <= pending_next;
          queue_port_wait[i] <= arriving_port_wait;
          queue_count[i] <= arriving_count;
          queue_equal[i] <= arriving_equal;
          queue_above[i] <= arriving_above;
          queue_written[i] <= arriving_written;
        end
        else begin
          queue_voided[i] <= voided_kept;
          queue_remaining[i] <= remaining_kept;
          queue_port_wait[i] <= port_wait_kept;
          queue_count[i] <= count_kept;
          queue_equal[i] <= equal_kept;
          queue_above[i] <= above_kept;
          queue_written[i] <= written_kept;
        end
      end
    end

    // ready counts the commit already accepted for the message register
    always_comb begin
      queue_taken = '0;
      for (int i = 0; i < COMMIT_DEPTH; i++) begin
        queue_taken = queue_taken + 3'(queue_valid_next[i]);
      end
    end

    assign message_open[k] = (queue_taken + 3'(message_accept_commit[k])) < 3'(COMMIT_DEPTH);

    // Icarus Verilog, which runs the four-state simulation, does not parse
    // concurrent assertions; the bench's simulator checks them.
`ifndef __ICARUS__
    arrival_finds_room: assert property (
      @(posedge clk) disable iff (!rst_n) arriving |-> (queue_valid != '1)
    );

    for (genvar b = 0; b < BANKS; b++) begin : count_check
      done_follows_send: assert property (
        @(posedge clk) disable iff (!rst_n) write_done[k][b] |-> (pending[b] != '0)
      );
    end
`endif
  end

  // commits that complete in this cycle, by row table entry
  // The queues' flags are read as single vectors: Icarus Verilog, which runs
  // the four-state simulation, cannot index an array that is assigned element
  // by element with a loop variable.
  logic [CORES*COMMIT_DEPTH-1:0]            advance_all;
  logic [CORES*COMMIT_DEPTH*ENTRY_BITS-1:0] advance_entry_all;
  assign advance_all       = queue_advance;
  assign advance_entry_all = queue_entry_all;

  always_comb begin
    advanced_entries = '0;
    for (int n = 0; n < CORES * COMMIT_DEPTH; n++) begin
      if (advance_all[n])
        advanced_entries[advance_entry_all[n*ENTRY_BITS +: ENTRY_BITS]] = 1'b1;
    end
  end

  // row table update seen by an entry in the next cycle
  // the compares are made on both counts and the update only selects, so
  // that a completing commit stays at the end of the path
  function automatic logic advanced(logic [ENTRY_BITS-1:0] entry);
    return advanced_entries[entry];
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_after(logic [COUNT_BITS-1:0] count, logic [ENTRY_BITS-1:0] entry);
    if (clear_slots[2'(entry >> (ENTRY_BITS - 2))])
      return '0;
    else if (advanced(entry))
      return count + COUNT_BITS'(1);
    else
      return count;
  endfunction

  // the count plus one is compared as the count against the row minus one,
  // which takes the incrementer off the lookup
  function automatic logic equal_after(logic [COUNT_BITS-1:0] count, logic [ENTRY_BITS-1:0] entry, logic [ROW_BITS-1:0] row);
    logic [COUNT_BITS-1:0] below;
    logic                  same;
    logic                  raised;

    below = COUNT_BITS'(row) - COUNT_BITS'(1);
    same = count == COUNT_BITS'(row);
    raised = count == below;
    if (clear_slots[2'(entry >> (ENTRY_BITS - 2))])
      return row == '0;
    else if (advanced(entry))
      return raised;
    else
      return same;
  endfunction

  function automatic logic above_after(logic [COUNT_BITS-1:0] count, logic [ENTRY_BITS-1:0] entry, logic [ROW_BITS-1:0] row);
    logic same;
    logic raised;

    same = count > COUNT_BITS'(row);
    raised = (count >= COUNT_BITS'(row)) && (count != '1);
    if (clear_slots[2'(entry >> (ENTRY_BITS - 2))])
      return 1'b0;
    else if (advanced(entry))
      return raised;
    else
      return same;
  endfunction

  // row table
  // every core that advances one column in a cycle found the same count there
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic                             clear_here;
    logic [COUNT_BITS-1:0]            committed_q;

    assign clear_here = clear_slots[e / COLUMNS];

    always_ff @(posedge clk) begin
      if (!rst_n || clear_here)
        committed_q <= '0;
      else if (advanced(ENTRY_BITS'(e)))
        committed_q <= committed_q + COUNT_BITS'(1);
    end

    assign committed[e] = committed_q;

    // each entry compares the release with its own count, which keeps the
    // 32-entry select out of the release path
    for (genvar k = 0; k < CORES; k++) begin : core
      logic [ROW_BITS-1:0]   release_row;
      logic                  raise;
      logic [COUNT_BITS-1:0] released_q;

      assign release_row = message_slot_row[k][e / COLUMNS];
      assign raise = is_release[k] && message_select[k][e] && (COUNT_BITS'(release_row) >= released_q);

      always_ff @(posedge clk) begin
        if (!rst_n || clear_here)
          released_q <= '0;
        else if (raise)
          released_q <= COUNT_BITS'(release_row) + COUNT_BITS'(1);
      end

      assign released[k][e] = released_q;
    end
  end

endmodule
