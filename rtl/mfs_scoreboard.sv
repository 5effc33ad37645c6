module mfs_scoreboard
  import mfs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [CORES-1:0][SLOTS*COLUMNS-1:0]     read_select,
  input  logic [CORES-1:0][ROW_BITS-1:0]          read_row,
  output logic [CORES-1:0]                        read_pass,

  input  logic [CORES-1:0][SLOTS-1:0]             write_slot,
  input  logic [CORES-1:0][CORES-1:0][SLOTS*COLUMNS-1:0] write_select,
  input  logic [CORES-1:0][ROW_BITS-1:0]          write_row,
  output logic [CORES-1:0]                        write_pass,

  input  logic [CORES-1:0]                        write_accept,
  input  logic [CORES-1:0][1:0]                   write_accept_bank,
  input  logic [CORES-1:0][BANKS-1:0]             write_done,

  input  logic [CORES-1:0]                        drop_head,
  input  logic [CORES-1:0][BANKS-1:0]             drop_bank,
  input  logic [CORES-1:0]                        drop_second_same_bank,
  output logic [CORES-1:0]                        drop_retire,

  input  logic [CORES-1:0]                        message_valid,
  input  logic [CORES-1:0][1:0]                   message_type,
  input  logic [CORES-1:0][1:0]                   message_slot,
  input  logic [CORES-1:0][2:0]                   message_column,
  input  logic [CORES-1:0][SLOTS*COLUMNS-1:0]     message_select,
  input  logic [CORES-1:0][ROW_BITS-1:0]          message_row,
  input  logic [CORES-1:0][SLOTS-1:0][ROW_BITS-1:0] message_slot_row,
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
  logic [CORES-1:0][ENTRY_BITS-1:0]              head_entry;
  logic [CORES-1:0]                              head_advance;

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
    logic [COUNT_BITS-1:0]                              read_count;

    logic [ROW_BITS-1:0]                                write_depth;
    logic                                               write_below;
    logic [CORES-1:0]                                   write_readers;
    logic [CORES-1:0][COUNT_BITS-1:0]                   write_released;
    logic [CORES-1:0]                                   write_blocked;

    logic [BANKS-1:0][PENDING_BITS-1:0]                 pending;
    logic [BANKS-1:0][PENDING_BITS-1:0]                 pending_next;
    logic [BANKS-1:0][PENDING_BITS-1:0]                 snapshot;
    logic [PENDING_BITS-1:0]                            drop_pending;
    logic [BANKS-1:0]                                   retire;

    logic [COMMIT_DEPTH-1:0]                            queue_valid;
    logic [COMMIT_DEPTH-1:0][ENTRY_BITS-1:0]            queue_entry;
    logic [COMMIT_DEPTH-1:0][ROW_BITS-1:0]              queue_row;
    logic [COMMIT_DEPTH-1:0]                            queue_voided;
    logic [COMMIT_DEPTH*BANKS-1:0][PENDING_BITS-1:0]    queue_remaining;
    logic [COMMIT_DEPTH-1:0]                            shifted_valid;
    logic [COMMIT_DEPTH-1:0]                            queue_valid_next;
    logic [COMMIT_DEPTH-1:0][ENTRY_BITS-1:0]            queue_entry_next;
    logic [COMMIT_DEPTH-1:0][ROW_BITS-1:0]              queue_row_next;
    logic [COMMIT_DEPTH-1:0]                            queue_voided_next;
    logic [COMMIT_DEPTH*BANKS-1:0][PENDING_BITS-1:0]    queue_remaining_next;
    logic [COMMIT_DEPTH-1:0]                            updated_voided;
    logic [COMMIT_DEPTH*BANKS-1:0][PENDING_BITS-1:0]    updated_remaining;
    logic                                               arriving;
    logic                                               arriving_first;
    logic [BANKS-1:0][PENDING_BITS-1:0]                 arriving_remaining;

    logic [COUNT_BITS-1:0]                              head_count;
    logic                                               head_equal;
    logic                                               head_above;
    logic                                               head_written;
    logic                                               head_complete;
    logic [COUNT_BITS-1:0]                              second_count;
    logic [COUNT_BITS-1:0]                              message_count;
    logic [COUNT_BITS-1:0]                              kept_count;
    logic [COUNT_BITS-1:0]                              shifted_count;
    logic [COUNT_BITS-1:0]                              arriving_count;
    logic [COUNT_BITS-1:0]                              head_count_next;
    logic                                               kept_equal;
    logic                                               kept_above;
    logic                                               shifted_equal;
    logic                                               shifted_above;
    logic                                               arriving_equal;
    logic                                               arriving_above;
    logic                                               kept_written;
    logic                                               shifted_written;
    logic                                               arriving_written;

    // read check
    // lookups are written as AND-OR over the entries, because an indexed
    // select of a packed table is synthesized as a shifter
    always_comb begin
      read_count = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (read_select[k][e])
          read_count = read_count | committed[e];
      end
    end
    assign read_pass[k] = read_count > COUNT_BITS'(read_row[k]);

    // write check
    // released + depth > row is tested as released + depth + ~row >= 256 in
    // one carry-save step, so the depth select and the row run beside the
    // lookup and only one carry chain follows it
    always_comb begin
      write_depth = '0;
      write_readers = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (write_slot[k][s]) begin
          write_depth = write_depth | depth[s];
          write_readers = write_readers | readers[s];
        end
      end
    end

    assign write_below = write_row[k] < write_depth;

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
          if (write_select[k][j][e])
            write_released[j] = write_released[j] | released[j][e];
        end
      end

      assign operand_count = {1'b0, write_released[j]};
      assign operand_depth = {2'b0, write_depth};
      assign operand_row = {2'b0, ~write_row[k]};
      assign partial_sum = operand_count ^ operand_depth ^ operand_row;
      assign partial_carry = ((operand_count & operand_depth) | (operand_count & operand_row) | (operand_depth & operand_row)) << 1;
      assign total_high = 2'((partial_sum + partial_carry) >> ROW_BITS);
      assign write_blocked[j] = write_readers[j] && (total_high == '0);
    end

    assign write_pass[k] = write_below || (write_blocked == '0);

    // outstanding writes for each bank
    // a dropped write retires only once every earlier write to its bank is
    // written, so that retirements stay in order and the counts exact
    always_comb begin
      drop_pending = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (drop_bank[k][b])
          drop_pending = drop_pending | pending[b];
      end
    end

    assign drop_retire[k] = drop_head[k] && (drop_pending == (drop_second_same_bank[k] ? PENDING_BITS'(2) : PENDING_BITS'(1)));

    // the accepted write comes straight from the port, so it only selects
    for (genvar b = 0; b < BANKS; b++) begin : bank
      logic [PENDING_BITS-1:0] pending_kept;

      assign retire[b] = write_done[k][b] || (drop_retire[k] && drop_bank[k][b]);
      assign pending_kept = pending[b] - PENDING_BITS'(retire[b]);
      assign pending_next[b] = (write_accept[k] && (write_accept_bank[k] == 2'(b))) ? pending_kept + PENDING_BITS'(1) : pending_kept;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending <= '0;
      else
        pending <= pending_next;
    end

    // count for a commit accepted in this cycle, with this cycle's writes
    always_ff @(posedge clk) begin
      snapshot <= pending_next;
    end

    // releases and commits
    assign message_entry[k] = {message_slot[k], message_column[k]};
    assign is_release[k] = message_valid[k] && (message_type[k] == MSG_RELEASE);
    assign is_commit[k] = message_valid[k] && (message_type[k] == MSG_COMMIT);

    // commit queue head
    // head_count follows the committed count of the head's entry, and the
    // compares against the head's row and its written state are registered
    // with it, so that only registered flags decide whether the head completes
    assign head_entry[k] = queue_entry[0];
    assign head_advance[k] = queue_valid[0] && !queue_voided[0] && head_written && head_equal;
    assign head_complete = queue_valid[0] && (queue_voided[0] || head_advance[k] || head_above);

    // commit queue
    // clears and retirements are applied before the shift, so that only the
    // shift waits for the head to complete
    always_comb begin
      for (int i = 0; i < COMMIT_DEPTH; i++) begin
        updated_voided[i] = queue_voided[i] || (clear_valid && (2'(queue_entry[i] >> (ENTRY_BITS - 2)) == clear_slot));
        for (int b = 0; b < BANKS; b++) begin
          if (retire[b] && (queue_remaining[i * BANKS + b] != '0))
            updated_remaining[i * BANKS + b] = queue_remaining[i * BANKS + b] - PENDING_BITS'(1);
          else
            updated_remaining[i * BANKS + b] = queue_remaining[i * BANKS + b];
        end
      end

      // a commit of the cleared slot in the message register is dropped
      // like a message of type 3
      arriving = is_commit[k] && !(clear_valid && (message_slot[k] == clear_slot));
      for (int b = 0; b < BANKS; b++) begin
        if (retire[b] && (snapshot[b] != '0))
          arriving_remaining[b] = snapshot[b] - PENDING_BITS'(1);
        else
          arriving_remaining[b] = snapshot[b];
      end

      for (int i = 0; i < COMMIT_DEPTH; i++) begin
        if (head_complete) begin
          shifted_valid[i] = (i + 1 < COMMIT_DEPTH) && queue_valid[(i + 1) % COMMIT_DEPTH];
          queue_entry_next[i] = queue_entry[(i + 1) % COMMIT_DEPTH];
          queue_row_next[i] = queue_row[(i + 1) % COMMIT_DEPTH];
          queue_voided_next[i] = updated_voided[(i + 1) % COMMIT_DEPTH];
          for (int b = 0; b < BANKS; b++) begin
            queue_remaining_next[i * BANKS + b] = updated_remaining[((i + 1) % COMMIT_DEPTH) * BANKS + b];
          end
        end
        else begin
          shifted_valid[i] = queue_valid[i];
          queue_entry_next[i] = queue_entry[i];
          queue_row_next[i] = queue_row[i];
          queue_voided_next[i] = updated_voided[i];
          for (int b = 0; b < BANKS; b++) begin
            queue_remaining_next[i * BANKS + b] = updated_remaining[i * BANKS + b];
          end
        end
      end

      for (int i = 0; i < COMMIT_DEPTH; i++) begin
        queue_valid_next[i] = shifted_valid[i];
        if (arriving && !shifted_valid[i] && ((i == 0) || shifted_valid[(i + COMMIT_DEPTH - 1) % COMMIT_DEPTH])) begin
          queue_valid_next[i] = 1'b1;
          queue_entry_next[i] = message_entry[k];
          queue_row_next[i] = message_row[k];
          queue_voided_next[i] = 1'b0;
          for (int b = 0; b < BANKS; b++) begin
            queue_remaining_next[i * BANKS + b] = arriving_remaining[b];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        queue_valid <= '0;
      else
        queue_valid <= queue_valid_next;
    end

    always_ff @(posedge clk) begin
      queue_entry <= queue_entry_next;
      queue_row <= queue_row_next;
      queue_voided <= queue_voided_next;
      queue_remaining <= queue_remaining_next;
    end

    // ready counts the commit already accepted for the message register
    assign message_open[k] = message_accept_commit[k] ? !queue_valid_next[COMMIT_DEPTH-2] : !queue_valid_next[COMMIT_DEPTH-1];

    // next head count
    // the head's entry stays, moves up from the second entry, or arrives from
    // the message register; each candidate takes this cycle's row table
    // update so that its count matches the table in the next cycle
    always_comb begin
      second_count = '0;
      message_count = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (queue_entry[1] == ENTRY_BITS'(e))
          second_count = second_count | committed[e];
        if (message_select[k][e])
          message_count = message_count | committed[e];
      end
    end

    assign kept_count = count_after(head_count, queue_entry[0]);
    assign shifted_count = count_after(second_count, queue_entry[1]);
    assign arriving_count = count_after(message_count, message_entry[k]);

    assign kept_equal = equal_after(head_count, queue_entry[0], queue_row[0]);
    assign kept_above = above_after(head_count, queue_entry[0], queue_row[0]);
    assign shifted_equal = equal_after(second_count, queue_entry[1], queue_row[1]);
    assign shifted_above = above_after(second_count, queue_entry[1], queue_row[1]);
    assign arriving_equal = equal_after(message_count, message_entry[k], message_row[k]);
    assign arriving_above = above_after(message_count, message_entry[k], message_row[k]);

    assign kept_written = updated_remaining[BANKS-1:0] == '0;
    assign shifted_written = updated_remaining[2*BANKS-1:BANKS] == '0;
    assign arriving_written = arriving_remaining == '0;

    assign arriving_first = arriving && !shifted_valid[0];

    always_comb begin
      if (arriving_first)
        head_count_next = arriving_count;
      else if (head_complete)
        head_count_next = shifted_count;
      else
        head_count_next = kept_count;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_count <= '0;
        head_equal <= 1'b0;
        head_above <= 1'b0;
        head_written <= 1'b0;
      end
      else begin
        head_count <= head_count_next;
        if (arriving_first) begin
          head_equal <= arriving_equal;
          head_above <= arriving_above;
          head_written <= arriving_written;
        end
        else if (head_complete) begin
          head_equal <= shifted_equal;
          head_above <= shifted_above;
          head_written <= shifted_written;
        end
        else begin
          head_equal <= kept_equal;
          head_above <= kept_above;
          head_written <= kept_written;
        end
      end
    end
  end

  // row table update seen by a head in the next cycle
  // the compares are made on both counts and the update only selects, so
  // that head_advance stays at the end of the path
  function automatic logic advanced(logic [ENTRY_BITS-1:0] entry);
    logic hit;

    hit = 1'b0;
    for (int k = 0; k < CORES; k++) begin
      if (head_advance[k] && (head_entry[k] == entry))
        hit = 1'b1;
    end
    return hit;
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
