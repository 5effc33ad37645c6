module mfs_top
  import mfs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sensor_clk,
  input  logic                      sensor_rst_n,
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic                      c0_wr_valid,
  output logic                      c0_wr_ready,
  input  logic [ADDR_BITS-1:0]      c0_wr_addr,
  input  logic [DATA_BITS-1:0]      c0_wr_data,
  input  logic [1:0]                c0_wr_slot,
  input  logic [2:0]                c0_wr_column,
  input  logic [ROW_BITS-1:0]       c0_wr_row,
  input  logic                      c0_rd_valid,
  output logic                      c0_rd_ready,
  input  logic [ADDR_BITS-1:0]      c0_rd_addr,
  input  logic [TAG_BITS-1:0]       c0_rd_tag,
  input  logic [1:0]                c0_rd_slot,
  input  logic [2:0]                c0_rd_column,
  input  logic [ROW_BITS-1:0]       c0_rd_row,
  output logic                      c0_ret_valid,
  input  logic                      c0_ret_ready,
  output logic [DATA_BITS-1:0]      c0_ret_data,
  output logic [TAG_BITS-1:0]       c0_ret_tag,
  input  logic                      c0_msg_valid,
  output logic                      c0_msg_ready,
  input  logic [1:0]                c0_msg_type,
  input  logic [1:0]                c0_msg_slot,
  input  logic [2:0]                c0_msg_column,
  input  logic [ROW_BITS-1:0]       c0_msg_row,

  input  logic                      c1_wr_valid,
  output logic                      c1_wr_ready,
  input  logic [ADDR_BITS-1:0]      c1_wr_addr,
  input  logic [DATA_BITS-1:0]      c1_wr_data,
  input  logic [1:0]                c1_wr_slot,
  input  logic [2:0]                c1_wr_column,
  input  logic [ROW_BITS-1:0]       c1_wr_row,
  input  logic                      c1_rd_valid,
  output logic                      c1_rd_ready,
  input  logic [ADDR_BITS-1:0]      c1_rd_addr,
  input  logic [TAG_BITS-1:0]       c1_rd_tag,
  input  logic [1:0]                c1_rd_slot,
  input  logic [2:0]                c1_rd_column,
  input  logic [ROW_BITS-1:0]       c1_rd_row,
  output logic                      c1_ret_valid,
  input  logic                      c1_ret_ready,
  output logic [DATA_BITS-1:0]      c1_ret_data,
  output logic [TAG_BITS-1:0]       c1_ret_tag,
  input  logic                      c1_msg_valid,
  output logic                      c1_msg_ready,
  input  logic [1:0]                c1_msg_type,
  input  logic [1:0]                c1_msg_slot,
  input  logic [2:0]                c1_msg_column,
  input  logic [ROW_BITS-1:0]       c1_msg_row,

  input  logic                      c2_wr_valid,
  output logic                      c2_wr_ready,
  input  logic [ADDR_BITS-1:0]      c2_wr_addr,
  input  logic [DATA_BITS-1:0]      c2_wr_data,
  input  logic [1:0]                c2_wr_slot,
  input  logic [2:0]                c2_wr_column,
  input  logic [ROW_BITS-1:0]       c2_wr_row,
  input  logic                      c2_rd_valid,
  output logic                      c2_rd_ready,
  input  logic [ADDR_BITS-1:0]      c2_rd_addr,
  input  logic [TAG_BITS-1:0]       c2_rd_tag,
  input  logic [1:0]                c2_rd_slot,
  input  logic [2:0]                c2_rd_column,
  input  logic [ROW_BITS-1:0]       c2_rd_row,
  output logic                      c2_ret_valid,
  input  logic                      c2_ret_ready,
  output logic [DATA_BITS-1:0]      c2_ret_data,
  output logic [TAG_BITS-1:0]       c2_ret_tag,
  input  logic                      c2_msg_valid,
  output logic                      c2_msg_ready,
  input  logic [1:0]                c2_msg_type,
  input  logic [1:0]                c2_msg_slot,
  input  logic [2:0]                c2_msg_column,
  input  logic [ROW_BITS-1:0]       c2_msg_row,

  input  logic                      c3_wr_valid,
  output logic                      c3_wr_ready,
  input  logic [ADDR_BITS-1:0]      c3_wr_addr,
  input  logic [DATA_BITS-1:0]      c3_wr_data,
  input  logic [1:0]                c3_wr_slot,
  input  logic [2:0]                c3_wr_column,
  input  logic [ROW_BITS-1:0]       c3_wr_row,
  input  logic                      c3_rd_valid,
  output logic                      c3_rd_ready,
  input  logic [ADDR_BITS-1:0]      c3_rd_addr,
  input  logic [TAG_BITS-1:0]       c3_rd_tag,
  input  logic [1:0]                c3_rd_slot,
  input  logic [2:0]                c3_rd_column,
  input  logic [ROW_BITS-1:0]       c3_rd_row,
  output logic                      c3_ret_valid,
  input  logic                      c3_ret_ready,
  output logic [DATA_BITS-1:0]      c3_ret_data,
  output logic [TAG_BITS-1:0]       c3_ret_tag,
  input  logic                      c3_msg_valid,
  output logic                      c3_msg_ready,
  input  logic [1:0]                c3_msg_type,
  input  logic [1:0]                c3_msg_slot,
  input  logic [2:0]                c3_msg_column,
  input  logic [ROW_BITS-1:0]       c3_msg_row,

  input  logic                      sb_enable,
  input  logic                      sb_channel,
  output logic [9:0]                sb_value,
  output logic                      sb_valid
);

  logic [CORES-1:0]                              wr_valid;
  logic [CORES-1:0]                              wr_ready;
  logic [CORES-1:0][ADDR_BITS-1:0]               wr_addr;
  logic [CORES-1:0][DATA_BITS-1:0]               wr_data;
  logic [CORES-1:0][1:0]                         wr_slot;
  logic [CORES-1:0][2:0]                         wr_column;
  logic [CORES-1:0][ROW_BITS-1:0]                wr_row;
  logic [CORES-1:0]                              rd_valid;
  logic [CORES-1:0]                              rd_ready;
  logic [CORES-1:0][ADDR_BITS-1:0]               rd_addr;
  logic [CORES-1:0][TAG_BITS-1:0]                rd_tag;
  logic [CORES-1:0][1:0]                         rd_slot;
  logic [CORES-1:0][2:0]                         rd_column;
  logic [CORES-1:0][ROW_BITS-1:0]                rd_row;
  logic [CORES-1:0]                              ret_valid;
  logic [CORES-1:0]                              ret_ready;
  logic [CORES-1:0][DATA_BITS-1:0]               ret_data;
  logic [CORES-1:0][TAG_BITS-1:0]                ret_tag;
  logic [CORES-1:0]                              msg_valid;
  logic [CORES-1:0]                              msg_ready;
  logic [CORES-1:0][1:0]                         msg_type;
  logic [CORES-1:0][1:0]                         msg_slot;
  logic [CORES-1:0][2:0]                         msg_column;
  logic [CORES-1:0][ROW_BITS-1:0]                msg_row;

  logic                                    rst_sync_n;
  logic                                    rst_sync_qn;
  logic [CORES-1:0]                        ready_rst_n;
  logic                                    sensor_rst_sync_n;
  logic                                    bank_rst_n;

  logic [CORES-1:0][1:0][SLOTS*COLUMNS-1:0] read_entry_select;
  logic [CORES-1:0][1:0][ROW_BITS-1:0]     read_entry_row;
  logic [CORES-1:0][1:0]                   read_entry_pass;
  logic [CORES-1:0][SLOTS-1:0]             write_slot;
  logic [CORES-1:0][ROW_BITS-1:0]          write_row;
  logic [CORES-1:0][WRITE_ENTRIES-1:0][SLOTS-1:0] write_entry_slot;
  logic [CORES-1:0][WRITE_ENTRIES-1:0][COLUMNS-1:0] write_entry_column;
  logic [CORES-1:0][WRITE_ENTRIES-1:0][CORES-1:0][SLOTS*COLUMNS-1:0] write_entry_select;
  logic [CORES-1:0][WRITE_ENTRIES-1:0][ROW_BITS-1:0] write_entry_row;
  logic [CORES-1:0][WRITE_ENTRIES-1:0]     write_entry_open;
  logic [CORES-1:0][WRITE_ENTRIES-1:0]     write_entry_pass;
  logic [CORES-1:0][BANKS-1:0]             write_head_bank;
  logic [CORES-1:0][COLUMNS-1:0]           write_head_column;
  logic [CORES-1:0][BANKS-1:0]             write_done;
  logic [CORES-1:0]                        message_valid;
  logic [CORES-1:0][1:0]                   message_type;
  logic [CORES-1:0][1:0]                   message_slot;
  logic [CORES-1:0][2:0]                   message_column;
  logic [CORES-1:0][SLOTS*COLUMNS-1:0]     message_select;
  logic [CORES-1:0][ROW_BITS-1:0]          message_row;
  logic [CORES-1:0][SLOTS-1:0][ROW_BITS-1:0] message_slot_row;
  logic [CORES-1:0]                        message_release;
  logic [CORES-1:0]                        message_accept_commit;
  logic [CORES-1:0]                        message_open;
  logic [SLOTS-1:0]                        clear_slots;

  logic [CORES-1:0][BANKS-1:0]             queue_available;
  logic [CORES-1:0][BANKS-1:0]             return_available;
  logic [CORES-1:0][BANKS-1:0]             return_release;
  logic [CORES-1:0][BANKS-1:0]             send_valid;
  logic [CORES-1:0]                        send_write;
  logic [CORES-1:0][BANK_ADDR_BITS-1:0]    send_addr;
  logic [CORES-1:0][TAG_BITS-1:0]          send_tag;
  logic [CORES-1:0][DATA_BITS-1:0]         send_data;
  logic [CORES-1:0]                        send_data_valid;

  logic [CORES-1:0][BANKS-1:0]             req_valid;
  logic [CORES-1:0]                        req_write;
  logic [CORES-1:0][BANK_ADDR_BITS-1:0]    req_addr;
  logic [CORES-1:0][DATA_BITS-1:0]         req_data;
  logic [CORES-1:0][TAG_BITS-1:0]          req_tag;
  logic [BANKS-1:0][CORES-1:0]             bank_req_credit;
  logic [BANKS-1:0][CORES-1:0]             bank_wr_done;
  logic [BANKS-1:0]                        bank_ret_valid;
  logic [BANKS-1:0][1:0]                   bank_ret_core;
  logic [BANKS-1:0][TAG_BITS-1:0]          bank_ret_tag;
  logic [BANKS-1:0][DATA_BITS-1:0]         bank_ret_data;

  logic                                    sensor_enable;
  logic                                    sensor_channel;
  logic [9:0]                              sensor_value;
  logic                                    sensor_valid;

  // core ports
  assign wr_valid = {c3_wr_valid, c2_wr_valid, c1_wr_valid, c0_wr_valid};
  assign {c3_wr_ready, c2_wr_ready, c1_wr_ready, c0_wr_ready} = wr_ready;
  assign wr_addr = {c3_wr_addr, c2_wr_addr, c1_wr_addr, c0_wr_addr};
  assign wr_data = {c3_wr_data, c2_wr_data, c1_wr_data, c0_wr_data};
  assign wr_slot = {c3_wr_slot, c2_wr_slot, c1_wr_slot, c0_wr_slot};
  assign wr_column = {c3_wr_column, c2_wr_column, c1_wr_column, c0_wr_column};
  assign wr_row = {c3_wr_row, c2_wr_row, c1_wr_row, c0_wr_row};
  assign rd_valid = {c3_rd_valid, c2_rd_valid, c1_rd_valid, c0_rd_valid};
  assign {c3_rd_ready, c2_rd_ready, c1_rd_ready, c0_rd_ready} = rd_ready;
  assign rd_addr = {c3_rd_addr, c2_rd_addr, c1_rd_addr, c0_rd_addr};
  assign rd_tag = {c3_rd_tag, c2_rd_tag, c1_rd_tag, c0_rd_tag};
  assign rd_slot = {c3_rd_slot, c2_rd_slot, c1_rd_slot, c0_rd_slot};
  assign rd_column = {c3_rd_column, c2_rd_column, c1_rd_column, c0_rd_column};
  assign rd_row = {c3_rd_row, c2_rd_row, c1_rd_row, c0_rd_row};
  assign {c3_ret_valid, c2_ret_valid, c1_ret_valid, c0_ret_valid} = ret_valid;
  assign ret_ready = {c3_ret_ready, c2_ret_ready, c1_ret_ready, c0_ret_ready};
  assign {c3_ret_data, c2_ret_data, c1_ret_data, c0_ret_data} = ret_data;
  assign {c3_ret_tag, c2_ret_tag, c1_ret_tag, c0_ret_tag} = ret_tag;
  assign msg_valid = {c3_msg_valid, c2_msg_valid, c1_msg_valid, c0_msg_valid};
  assign {c3_msg_ready, c2_msg_ready, c1_msg_ready, c0_msg_ready} = msg_ready;
  assign msg_type = {c3_msg_type, c2_msg_type, c1_msg_type, c0_msg_type};
  assign msg_slot = {c3_msg_slot, c2_msg_slot, c1_msg_slot, c0_msg_slot};
  assign msg_column = {c3_msg_column, c2_msg_column, c1_msg_column, c0_msg_column};
  assign msg_row = {c3_msg_row, c2_msg_row, c1_msg_row, c0_msg_row};

  // resets
  mfs_reset_sync #(.READY_COPY(1'b1)) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n),
    .rst_sync_qn(rst_sync_qn)
  );

  mfs_reset_sync u_sensor_reset_sync (
    .clk(sensor_clk),
    .rst_n(sensor_rst_n),
    .rst_sync_n(sensor_rst_sync_n),
    // verilator lint_off PINCONNECTEMPTY
    .rst_sync_qn()
    // verilator lint_on PINCONNECTEMPTY
  );

  // the banks register this once more, so a request sent in the first cycle
  // of ready still reaches a bank that has left reset one cycle before
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      bank_rst_n <= 1'b0;
    else
      bank_rst_n <= 1'b1;
  end

  // port buffers
  // Each core's ready and return-valid outputs are gated by an inverter of
  // their own on the synchronizer's ready stage, so they see the reset's
  // assertion at once and do not wait behind the buffers of its fanout to
  // the spine's registers.
  for (genvar k = 0; k < CORES; k++) begin : core
    (* keep *)
    INVx2_ASAP7_75t_R u_ready_reset (
      .A(rst_sync_qn),
      .Y(ready_rst_n[k])
    );

    mfs_port u_port (
      .clk(clk),
      .rst_n(rst_sync_n),
      .ready_rst_n(ready_rst_n[k]),
      .wr_valid(wr_valid[k]),
      .wr_ready(wr_ready[k]),
      .wr_addr(wr_addr[k]),
      .wr_data(wr_data[k]),
      .wr_slot(wr_slot[k]),
      .wr_column(wr_column[k]),
      .wr_row(wr_row[k]),
      .rd_valid(rd_valid[k]),
      .rd_ready(rd_ready[k]),
      .rd_addr(rd_addr[k]),
      .rd_tag(rd_tag[k]),
      .rd_slot(rd_slot[k]),
      .rd_column(rd_column[k]),
      .rd_row(rd_row[k]),
      .msg_valid(msg_valid[k]),
      .msg_ready(msg_ready[k]),
      .msg_type(msg_type[k]),
      .msg_slot(msg_slot[k]),
      .msg_column(msg_column[k]),
      .msg_row(msg_row[k]),
      .read_entry_select(read_entry_select[k]),
      .read_entry_row(read_entry_row[k]),
      .read_entry_pass(read_entry_pass[k]),
      .write_slot(write_slot[k]),
      .write_row(write_row[k]),
      .write_entry_slot(write_entry_slot[k]),
      .write_entry_column(write_entry_column[k]),
      .write_entry_select(write_entry_select[k]),
      .write_entry_row(write_entry_row[k]),
      .write_entry_open(write_entry_open[k]),
      .write_entry_pass(write_entry_pass[k]),
      .write_head_bank(write_head_bank[k]),
      .write_head_column(write_head_column[k]),
      .message_valid(message_valid[k]),
      .message_type(message_type[k]),
      .message_slot(message_slot[k]),
      .message_column(message_column[k]),
      .message_select(message_select[k]),
      .message_row(message_row[k]),
      .message_slot_row(message_slot_row[k]),
      .message_release(message_release[k]),
      .message_accept_commit(message_accept_commit[k]),
      .message_open(message_open[k]),
      .clear_slots(clear_slots),
      .queue_available(queue_available[k]),
      .return_available(return_available[k]),
      .send_valid(send_valid[k]),
      .send_write(send_write[k]),
      .send_addr(send_addr[k]),
      .send_tag(send_tag[k]),
      .send_data(send_data[k]),
      .send_data_valid(send_data_valid[k])
    );
  end

  // row progress
  mfs_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_sync_n),
    .read_entry_select(read_entry_select),
    .read_entry_row(read_entry_row),
    .read_entry_pass(read_entry_pass),
    .write_slot(write_slot),
    .write_row(write_row),
    .write_entry_slot(write_entry_slot),
    .write_entry_column(write_entry_column),
    .write_entry_select(write_entry_select),
    .write_entry_row(write_entry_row),
    .write_entry_open(write_entry_open),
    .write_entry_pass(write_entry_pass),
    .write_send(send_write),
    .write_head_bank(write_head_bank),
    .write_head_column(write_head_column),
    .write_done(write_done),
    .message_valid(message_valid),
    .message_type(message_type),
    .message_slot(message_slot),
    .message_column(message_column),
    .message_select(message_select),
    .message_row(message_row),
    .message_slot_row(message_slot_row),
    .message_release(message_release),
    .message_accept_commit(message_accept_commit),
    .message_open(message_open),
    .clear_slots(clear_slots)
  );

  // request buses
  mfs_broadcast u_broadcast (
    .clk(clk),
    .rst_n(rst_sync_n),
    .bank_rst_n(bank_rst_n),
    .send_valid(send_valid),
    .send_write(send_write),
    .send_addr(send_addr),
    .send_tag(send_tag),
    .send_data(send_data),
    .send_data_valid(send_data_valid),
    .queue_available(queue_available),
    .return_available(return_available),
    .return_release(return_release),
    .write_done(write_done),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_tag(req_tag),
    .bank_req_credit(bank_req_credit),
    .bank_wr_done(bank_wr_done)
  );

  // returns
  mfs_return u_return (
    .clk(clk),
    .rst_n(rst_sync_n),
    .bank_rst_n(bank_rst_n),
    .ready_rst_n(ready_rst_n),
    .scan_en(scan_en),
    .bank_ret_valid(bank_ret_valid),
    .bank_ret_core(bank_ret_core),
    .bank_ret_tag(bank_ret_tag),
    .bank_ret_data(bank_ret_data),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_tag(ret_tag),
    .ret_data(ret_data),
    .return_release(return_release)
  );

  // banks
  mfs_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .req0_valid(req_valid[0][0]),
    .req0_write(req_write[0]),
    .req0_addr(req_addr[0]),
    .req0_data(req_data[0]),
    .req0_tag(req_tag[0]),
    .req1_valid(req_valid[1][0]),
    .req1_write(req_write[1]),
    .req1_addr(req_addr[1]),
    .req1_data(req_data[1]),
    .req1_tag(req_tag[1]),
    .req2_valid(req_valid[2][0]),
    .req2_write(req_write[2]),
    .req2_addr(req_addr[2]),
    .req2_data(req_data[2]),
    .req2_tag(req_tag[2]),
    .req3_valid(req_valid[3][0]),
    .req3_write(req_write[3]),
    .req3_addr(req_addr[3]),
    .req3_data(req_data[3]),
    .req3_tag(req_tag[3]),
    .req_credit(bank_req_credit[0]),
    .wr_done(bank_wr_done[0]),
    .ret_valid(bank_ret_valid[0]),
    .ret_core(bank_ret_core[0]),
    .ret_tag(bank_ret_tag[0]),
    .ret_data(bank_ret_data[0])
  );

  mfs_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .req0_valid(req_valid[0][1]),
    .req0_write(req_write[0]),
    .req0_addr(req_addr[0]),
    .req0_data(req_data[0]),
    .req0_tag(req_tag[0]),
    .req1_valid(req_valid[1][1]),
    .req1_write(req_write[1]),
    .req1_addr(req_addr[1]),
    .req1_data(req_data[1]),
    .req1_tag(req_tag[1]),
    .req2_valid(req_valid[2][1]),
    .req2_write(req_write[2]),
    .req2_addr(req_addr[2]),
    .req2_data(req_data[2]),
    .req2_tag(req_tag[2]),
    .req3_valid(req_valid[3][1]),
    .req3_write(req_write[3]),
    .req3_addr(req_addr[3]),
    .req3_data(req_data[3]),
    .req3_tag(req_tag[3]),
    .req_credit(bank_req_credit[1]),
    .wr_done(bank_wr_done[1]),
    .ret_valid(bank_ret_valid[1]),
    .ret_core(bank_ret_core[1]),
    .ret_tag(bank_ret_tag[1]),
    .ret_data(bank_ret_data[1])
  );

  mfs_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .req0_valid(req_valid[0][2]),
    .req0_write(req_write[0]),
    .req0_addr(req_addr[0]),
    .req0_data(req_data[0]),
    .req0_tag(req_tag[0]),
    .req1_valid(req_valid[1][2]),
    .req1_write(req_write[1]),
    .req1_addr(req_addr[1]),
    .req1_data(req_data[1]),
    .req1_tag(req_tag[1]),
    .req2_valid(req_valid[2][2]),
    .req2_write(req_write[2]),
    .req2_addr(req_addr[2]),
    .req2_data(req_data[2]),
    .req2_tag(req_tag[2]),
    .req3_valid(req_valid[3][2]),
    .req3_write(req_write[3]),
    .req3_addr(req_addr[3]),
    .req3_data(req_data[3]),
    .req3_tag(req_tag[3]),
    .req_credit(bank_req_credit[2]),
    .wr_done(bank_wr_done[2]),
    .ret_valid(bank_ret_valid[2]),
    .ret_core(bank_ret_core[2]),
    .ret_tag(bank_ret_tag[2]),
    .ret_data(bank_ret_data[2])
  );

  mfs_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .req0_valid(req_valid[0][3]),
    .req0_write(req_write[0]),
    .req0_addr(req_addr[0]),
    .req0_data(req_data[0]),
    .req0_tag(req_tag[0]),
    .req1_valid(req_valid[1][3]),
    .req1_write(req_write[1]),
    .req1_addr(req_addr[1]),
    .req1_data(req_data[1]),
    .req1_tag(req_tag[1]),
    .req2_valid(req_valid[2][3]),
    .req2_write(req_write[2]),
    .req2_addr(req_addr[2]),
    .req2_data(req_data[2]),
    .req2_tag(req_tag[2]),
    .req3_valid(req_valid[3][3]),
    .req3_write(req_write[3]),
    .req3_addr(req_addr[3]),
    .req3_data(req_data[3]),
    .req3_tag(req_tag[3]),
    .req_credit(bank_req_credit[3]),
    .wr_done(bank_wr_done[3]),
    .ret_valid(bank_ret_valid[3]),
    .ret_core(bank_ret_core[3]),
    .ret_tag(bank_ret_tag[3]),
    .ret_data(bank_ret_data[3])
  );
  // spine chains 16 to 23 are stitched by the scan insertion
  assign scan_out[TOP_SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // sensor sideband
  mfs_sideband u_sideband (
    .sensor_clk(sensor_clk),
    .rst_n(sensor_rst_sync_n),
    .sb_enable(sb_enable),
    .sb_channel(sb_channel),
    .sb_value(sb_value),
    .sb_valid(sb_valid),
    .sensor_enable(sensor_enable),
    .sensor_channel(sensor_channel),
    .sensor_value(sensor_value),
    .sensor_valid(sensor_valid)
  );

  temp_voltage_sensor u_sensor (
    .clk(sensor_clk),
    .enable(sensor_enable),
    .channel(sensor_channel),
    .value(sensor_value),
    .valid(sensor_valid)
  );

endmodule
