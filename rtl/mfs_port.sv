module mfs_port
  import mfs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ready_rst_n,

  input  logic                      wr_valid,
  output logic                      wr_ready,
  input  logic [ADDR_BITS-1:0]      wr_addr,
  input  logic [DATA_BITS-1:0]      wr_data,
  input  logic [1:0]                wr_slot,
  input  logic [2:0]                wr_column,
  input  logic [ROW_BITS-1:0]       wr_row,

  input  logic                      rd_valid,
  output logic                      rd_ready,
  input  logic [ADDR_BITS-1:0]      rd_addr,
  input  logic [TAG_BITS-1:0]       rd_tag,
  input  logic [1:0]                rd_slot,
  input  logic [2:0]                rd_column,
  input  logic [ROW_BITS-1:0]       rd_row,

  input  logic                      msg_valid,
  output logic                      msg_ready,
  input  logic [1:0]                msg_type,
  input  logic [1:0]                msg_slot,
  input  logic [2:0]                msg_column,
  input  logic [ROW_BITS-1:0]       msg_row,

  output logic [1:0][SLOTS*COLUMNS-1:0] read_entry_select,
  output logic [1:0][ROW_BITS-1:0]  read_entry_row,
  input  logic [1:0]                read_entry_pass,

  output logic [SLOTS-1:0]          write_slot,
  output logic [ROW_BITS-1:0]       write_row,
  output logic [WRITE_ENTRIES-1:0][SLOTS-1:0] write_entry_slot,
  output logic [WRITE_ENTRIES-1:0][COLUMNS-1:0] write_entry_column,
  output logic [WRITE_ENTRIES-1:0][CORES-1:0][SLOTS*COLUMNS-1:0] write_entry_select,
  output logic [WRITE_ENTRIES-1:0][ROW_BITS-1:0] write_entry_row,
  output logic [WRITE_ENTRIES-1:0]  write_entry_open,
  input  logic [WRITE_ENTRIES-1:0]  write_entry_pass,

  output logic [BANKS-1:0]          write_head_bank,
  output logic [COLUMNS-1:0]        write_head_column,

  output logic                      message_valid,
  output logic [1:0]                message_type,
  output logic [1:0]                message_slot,
  output logic [2:0]                message_column,
  output logic [SLOTS*COLUMNS-1:0]  message_select,
  output logic [ROW_BITS-1:0]       message_row,
  output logic [SLOTS-1:0][ROW_BITS-1:0] message_slot_row,
  output logic                      message_release,
  output logic                      message_accept_commit,
  input  logic                      message_open,

  input  logic [SLOTS-1:0]          clear_slots,

  input  logic [BANKS-1:0]          queue_available,
  input  logic [BANKS-1:0]          return_available,
  output logic [BANKS-1:0]          send_valid,
  output logic                      send_write,
  output logic [BANK_ADDR_BITS-1:0] send_addr,
  output logic [TAG_BITS-1:0]       send_tag,
  output logic [DATA_BITS-1:0]      send_data,
  output logic                      send_data_valid
);

  // slot and column are held one-hot, so a head's row table entry select
  // is one AND of two bits behind the pointer's select, the lookups need no
  // decoder, and each select bit drives only the counts of its own entry;
  // an input bit loads 12 one-hot bits of an entry and not 32
  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [BANKS-1:0]     bank;
    logic [SLOTS-1:0]     slot;
    logic [COLUMNS-1:0]   column;
    logic [ROW_BITS-1:0]  row;
  } write_entry_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0]     addr;
    logic [BANKS-1:0]         bank;
    logic [TAG_BITS-1:0]      tag;
    logic [SLOTS-1:0]         slot;
    logic [COLUMNS-1:0]       column;
    logic [ROW_BITS-1:0]      row;
  } read_entry_t;

  function automatic logic [SLOTS*COLUMNS-1:0] entry_select(logic [SLOTS-1:0] slot, logic [COLUMNS-1:0] column);
    logic [SLOTS*COLUMNS-1:0] select;

    for (int e = 0; e < SLOTS * COLUMNS; e++) begin
      select[e] = slot[e / COLUMNS] && column[e % COLUMNS];
    end
    return select;
  endfunction

  write_entry_t write_arriving;
  write_entry_t write_head;
  logic         write_head_valid;
  logic         write_second_valid;
  logic         write_third_valid;
  logic         write_head_dropped;
  logic         write_head_pass;
  logic         write_ready_q;
  logic         write_enqueue;
  logic         write_dequeue;
  logic         write_drop;
  write_entry_t [WRITE_ENTRIES-1:0] write_entry_q;
  logic [WRITE_ENTRIES-1:0][DATA_BITS-1:0] write_data_q;
  logic [WRITE_ENTRIES-1:0] write_entry_valid;
  logic [WRITE_ENTRIES-1:0] write_entry_dropped;
  logic [WRITE_ENTRIES-1:0] write_in_pointer;
  logic [WRITE_ENTRIES-1:0] write_out_pointer;
  logic [WRITE_ENTRIES-1:0] write_data_pointer;
  logic [CORES-1:0][WRITE_ENTRIES-1:0][SLOTS-1:0] write_slot_copy_q;
  logic [CORES-1:0][WRITE_ENTRIES-1:0][COLUMNS-1:0] write_column_copy_q;
  logic [WRITE_ENTRIES-1:0] write_pass_q;

  read_entry_t  read_arriving;
  read_entry_t  read_head;
  read_entry_t  read_second;
  read_entry_t [1:0] read_entry_q;
  logic         read_head_valid;
  logic         read_second_valid;
  logic         read_head_cleared;
  logic         read_second_cleared;
  logic         read_head_cleared_now;
  logic         read_second_cleared_now;
  logic         read_ready_q;
  logic         read_enqueue;
  logic         read_dequeue;
  logic         read_head_load;
  logic         read_second_load;
  logic         read_in_pointer;
  logic         read_out_pointer;
  logic         read_select_pointer;

  logic         message_ready_q;
  logic         message_other_waits;

  logic         address_write;
  logic         read_ok;
  logic         write_ok;
  logic         send_read;
  logic         turn_read;

  // the ready outputs take their own copy of the synchronized reset, so that
  // they do not wait behind the buffers of the reset's fanout
  assign wr_ready = write_ready_q && ready_rst_n;
  assign rd_ready = read_ready_q && ready_rst_n;
  assign msg_ready = message_ready_q && ready_rst_n;

  // write buffer
  // The three writes that the buffer holds stay in three entries, and the
  // head is the entry under the one-hot write_out_pointer, so the send
  // decision moves one pointer and not the head's registers. An entry is
  // written in every cycle in which the buffer has room, so its load follows
  // a register alone: with room, the entry under write_in_pointer holds no
  // waiting write.
  assign write_arriving.addr = wr_addr;
  assign write_arriving.bank = BANKS'(1) << wr_addr[1:0];
  assign write_arriving.slot = SLOTS'(1) << wr_slot;
  assign write_arriving.column = COLUMNS'(1) << wr_column;
  assign write_arriving.row = wr_row;

  assign write_enqueue = wr_valid && wr_ready;
  assign write_drop = write_head_valid && write_head_dropped;
  assign write_dequeue = send_write || write_drop;

  for (genvar i = 0; i < WRITE_ENTRIES; i++) begin : write_entry
    always_ff @(posedge clk) begin
      if (write_ready_q && write_in_pointer[i]) begin
        write_entry_q[i] <= write_arriving;
        write_data_q[i] <= wr_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        write_entry_valid[i] <= 1'b0;
      else
        write_entry_valid[i] <= (write_entry_valid[i] && !(write_dequeue && write_out_pointer[i])) || (write_enqueue && write_in_pointer[i]);
    end

    // a clear drops the waiting writes of its slot, but not one that
    // transfers in the clear's cycle
    always_ff @(posedge clk) begin
      if (write_ready_q && write_in_pointer[i])
        write_entry_dropped[i] <= 1'b0;
      else
        write_entry_dropped[i] <= write_entry_dropped[i] || ((write_entry_q[i].slot & clear_slots) != '0);
    end

    assign write_entry_open[i] = write_entry_valid[i] && !write_entry_dropped[i];
    assign write_entry_column[i] = write_entry_q[i].column;
  end

  // head select
  always_comb begin
    write_head = '0;
    write_head_dropped = 1'b0;
    write_head_pass = 1'b0;
    send_data = '0;
    for (int i = 0; i < WRITE_ENTRIES; i++) begin
      if (write_out_pointer[i]) begin
        write_head = write_head | write_entry_q[i];
        write_head_dropped = write_head_dropped | write_entry_dropped[i];
        write_head_pass = write_head_pass | write_pass_q[i];
      end
      if (write_data_pointer[i])
        send_data = send_data | write_data_q[i];
    end
  end

  // write check
  // The scoreboard checks every entry in every cycle, and each entry's
  // result is registered, so the send decision reads one register and not
  // the released-count lookup. An entry that is written in a cycle has no
  // valid result in the next, and is checked then; a write is therefore
  // sent at the earliest in the second cycle after its transfer. A result
  // is one cycle old when it is used: released counts only rise, except at
  // a clear, which drops the waiting writes of its slot, and depth and
  // readers change only while no request of their slot is in flight, so an
  // old pass is still a pass (assertion write_pass_still_holds below).
  // Each entry's select drives the released-count lookup of every reader,
  // 36 loads a bit; each reader's lookup has its own copy of every entry's
  // slot and column, and keep stops synthesis from merging the copies again.
  for (genvar j = 0; j < CORES; j++) begin : write_select_copy
    for (genvar i = 0; i < WRITE_ENTRIES; i++) begin : entry
      (* keep *)
      always_ff @(posedge clk) begin
        if (write_ready_q && write_in_pointer[i]) begin
          write_slot_copy_q[j][i] <= write_arriving.slot;
          write_column_copy_q[j][i] <= COLUMNS'(1) << wr_column;
        end
      end

      assign write_entry_select[i][j] = entry_select(write_slot_copy_q[j][i], write_column_copy_q[j][i]);
    end
  end

  for (genvar i = 0; i < WRITE_ENTRIES; i++) begin : write_check
    assign write_entry_slot[i] = write_entry_q[i].slot;
    assign write_entry_row[i] = write_entry_q[i].row;

    always_ff @(posedge clk) begin
      if (!rst_n)
        write_pass_q[i] <= 1'b0;
      else
        write_pass_q[i] <= write_entry_pass[i] && !(write_ready_q && write_in_pointer[i]);
    end
  end

  // occupancy
  // head, second and third valid stand for one, two and three writes held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head_valid <= 1'b0;
      write_second_valid <= 1'b0;
      write_third_valid <= 1'b0;
      write_ready_q <= 1'b0;
    end
    else begin
      write_head_valid <= write_second_valid || (write_head_valid && !write_dequeue) || write_enqueue;
      write_second_valid <= write_third_valid || (write_second_valid && (write_enqueue || !write_dequeue)) || (write_head_valid && write_enqueue && !write_dequeue);
      write_third_valid <= (write_third_valid || (write_second_valid && write_enqueue)) && !write_dequeue;
      write_ready_q <= write_dequeue || !(write_third_valid || (write_second_valid && write_enqueue));
    end
  end

  // pointers
  // The out pointer has a copy for the head's fields and pass, which lie on
  // the send decision's path, and one for the 128-bit data; keep stops
  // synthesis from merging them.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_in_pointer <= WRITE_ENTRIES'(1);
    else if (write_enqueue)
      write_in_pointer <= {write_in_pointer[WRITE_ENTRIES-2:0], write_in_pointer[WRITE_ENTRIES-1]};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_out_pointer <= WRITE_ENTRIES'(1);
    else if (write_dequeue)
      write_out_pointer <= {write_out_pointer[WRITE_ENTRIES-2:0], write_out_pointer[WRITE_ENTRIES-1]};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_data_pointer <= WRITE_ENTRIES'(1);
    else if (write_dequeue)
      write_data_pointer <= {write_data_pointer[WRITE_ENTRIES-2:0], write_data_pointer[WRITE_ENTRIES-1]};
  end

  assign write_slot = write_head.slot;
  assign write_row = write_head.row;
  assign write_head_bank = write_head.bank;
  assign write_head_column = write_head.column;

  // read buffer
  // as for writes, the two reads stay in two entries, the head is the entry
  // under read_out_pointer, and an entry is written in every cycle in which
  // the buffer has room
  assign read_arriving.addr = rd_addr;
  assign read_arriving.bank = BANKS'(1) << rd_addr[1:0];
  assign read_arriving.tag = rd_tag;
  assign read_arriving.slot = SLOTS'(1) << rd_slot;
  assign read_arriving.column = COLUMNS'(1) << rd_column;
  assign read_arriving.row = rd_row;

  assign read_enqueue = rd_valid && rd_ready;
  assign read_dequeue = send_read;
  // the cleared flags follow the head and the second place, not the entries
  assign read_head_load = read_second_valid ? read_dequeue : (read_enqueue && (!read_head_valid || read_dequeue));
  assign read_second_load = read_enqueue && read_head_valid;

  assign read_head_cleared_now = read_head_cleared || ((read_head.slot & clear_slots) != '0);
  assign read_second_cleared_now = read_second_cleared || ((read_second.slot & clear_slots) != '0);

  always_ff @(posedge clk) begin
    if (read_ready_q)
      read_entry_q[read_in_pointer] <= read_arriving;
  end

  assign read_head = read_entry_q[read_out_pointer];
  assign read_second = read_entry_q[!read_out_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_in_pointer <= 1'b0;
    else if (read_enqueue)
      read_in_pointer <= !read_in_pointer;
  end

  // the out pointer has one copy for the head's fields and one for the
  // select of the read check's result; keep stops synthesis from merging
  // them
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_out_pointer <= 1'b0;
    else if (read_dequeue)
      read_out_pointer <= !read_out_pointer;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_select_pointer <= 1'b0;
    else if (read_dequeue)
      read_select_pointer <= !read_select_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head_valid <= 1'b0;
      read_second_valid <= 1'b0;
      read_ready_q <= 1'b0;
    end
    else begin
      read_head_valid <= read_second_valid || (read_head_valid && !read_dequeue) || read_enqueue;
      read_second_valid <= (read_second_valid || (read_head_valid && read_enqueue)) && !read_dequeue;
      read_ready_q <= read_dequeue || !(read_second_valid || (read_head_valid && read_enqueue));
    end
  end

  always_ff @(posedge clk) begin
    if (read_head_load)
      read_head_cleared <= read_second_valid && read_second_cleared_now;
    else
      read_head_cleared <= read_head_cleared_now;
    if (read_second_load)
      read_second_cleared <= 1'b0;
    else
      read_second_cleared <= read_second_cleared_now;
  end

  // read check
  // The scoreboard checks both entries in the same cycle, and the head's
  // result is selected at the end, so the pointer does not lie in front of
  // the committed-count lookup.
  for (genvar i = 0; i < 2; i++) begin : read_check
    assign read_entry_select[i] = entry_select(read_entry_q[i].slot, read_entry_q[i].column);
    assign read_entry_row[i] = read_entry_q[i].row;
  end

  // message register
  // a message is always handled in the cycle after it is accepted, because
  // ready already counts the commit queue space that it may need
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      message_ready_q <= 1'b0;
    end
    else begin
      message_valid <= msg_valid && msg_ready;
      message_ready_q <= message_open || message_other_waits;
    end
  end

  always_ff @(posedge clk) begin
    message_type <= msg_type;
    message_slot <= msg_slot;
    message_column <= msg_column;
    message_select <= entry_select(SLOTS'(1) << msg_slot, COLUMNS'(1) << msg_column);
    message_row <= msg_row;
  end

  // each slot keeps its own copy of the row for the release compares of its
  // eight row table entries, which splits the fanout of message_row
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    always_ff @(posedge clk) begin
      if (msg_slot == 2'(s))
        message_slot_row[s] <= msg_row;
    end
  end

  assign message_accept_commit = msg_valid && msg_ready && (msg_type == MSG_COMMIT);

  // Only a commit needs room in the commit queue. A message of another type
  // that waits on a full queue gets ready for one cycle, and since the core
  // holds its fields, the message that transfers then is that one.
  assign message_other_waits = msg_valid && !msg_ready && (msg_type != MSG_COMMIT);

  // A release is taken from the channel whether or not ready is high, so
  // that it never waits behind a full commit queue. The core holds the
  // fields while valid waits, and a release applied twice has no further
  // effect.
  always_ff @(posedge clk) begin
    if (!rst_n)
      message_release <= 1'b0;
    else
      message_release <= msg_valid && (msg_type == MSG_RELEASE);
  end

  // request choice
  assign read_ok = read_head_valid && (read_head_cleared || read_entry_pass[read_select_pointer]) && ((queue_available & return_available & read_head.bank) != '0);
  assign write_ok = write_head_valid && !write_head_dropped && write_head_pass && ((queue_available & write_head.bank) != '0);
  assign send_read = read_ok && (!write_ok || turn_read);
  assign send_write = write_ok && (!read_ok || !turn_read);

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn_read <= 1'b0;
    else if (send_write)
      turn_read <= 1'b1;
    else if (send_read)
      turn_read <= 1'b0;
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank
    assign send_valid[b] = (send_read && read_head.bank[b]) || (send_write && write_head.bank[b]);
  end

  // the address register matters only with a request, so its select looks
  // at the one check that decides between the channels on this turn
  assign address_write = turn_read ? !read_ok : write_ok;
  assign send_addr = address_write ? {write_head.addr[12:10], write_head.addr[9:2]} : {read_head.addr[12:10], read_head.addr[9:2]};
  assign send_tag = read_head.tag;
  assign send_data_valid = write_head_valid;

  // Icarus Verilog, which runs the four-state simulation, does not parse
  // concurrent assertions; the bench's simulator checks them.
`ifndef __ICARUS__
  // The entries rest on two facts of the buffer: with room, the third place
  // is empty, so the entry under write_in_pointer holds no waiting write;
  // and a write leaves only from a valid head.
  room_leaves_third_empty: assert property (
    @(posedge clk) disable iff (!rst_n) write_ready_q |-> !write_third_valid
  );

  in_entry_free_with_room: assert property (
    @(posedge clk) disable iff (!rst_n) write_ready_q |-> (write_entry_valid & write_in_pointer) == '0
  );

  dequeue_from_valid_head: assert property (
    @(posedge clk) disable iff (!rst_n) write_dequeue |-> (write_entry_valid & write_out_pointer) != '0
  );

  write_count_follows_entries: assert property (
    @(posedge clk) disable iff (!rst_n) $countones(write_entry_valid) == 32'(write_head_valid) + 32'(write_second_valid) + 32'(write_third_valid)
  );

  // Both second entries load without the send decision, which is right only
  // because a channel with room has no second entry waiting.
  read_room_leaves_second_empty: assert property (
    @(posedge clk) disable iff (!rst_n) read_ready_q |-> !read_second_valid
  );

  // The pointers stand as far apart as the buffer holds entries, so the
  // head is the entry under the out pointer, and every copy of an out
  // pointer equals the pointer.
  write_pointers_follow_count: assert property (
    @(posedge clk) disable iff (!rst_n)
      (write_head_valid || write_in_pointer == write_out_pointer)
      && (!write_head_valid || write_second_valid || write_in_pointer == {write_out_pointer[WRITE_ENTRIES-2:0], write_out_pointer[WRITE_ENTRIES-1]})
      && (!write_second_valid || write_third_valid || write_out_pointer == {write_in_pointer[WRITE_ENTRIES-2:0], write_in_pointer[WRITE_ENTRIES-1]})
      && (!write_third_valid || write_in_pointer == write_out_pointer)
  );

  read_pointers_follow_count: assert property (
    @(posedge clk) disable iff (!rst_n) (read_in_pointer ^ read_out_pointer) == (read_head_valid ^ read_second_valid)
  );

  write_pointer_copies_agree: assert property (
    @(posedge clk) disable iff (!rst_n) write_data_pointer == write_out_pointer
  );

  // A write is sent on its entry's result of the cycle before. The check on
  // the entry as it stands in the cycle of the send passes too, since the
  // counts that it reads have not fallen since.
  write_pass_still_holds: assert property (
    @(posedge clk) disable iff (!rst_n) send_write |-> (write_entry_pass & write_out_pointer) != '0
  );

  read_pointer_copies_agree: assert property (
    @(posedge clk) disable iff (!rst_n) read_select_pointer == read_out_pointer
  );
`endif

endmodule
