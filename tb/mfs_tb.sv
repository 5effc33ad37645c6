module mfs_tb;

  import mfs_ref_pkg::*;

  localparam int ROW_PAIRS = 16;
  localparam int RING_ROWS = 16;
  localparam int READ_ROWS = 8;
  localparam int SCRATCH = 4096;
  localparam int SRAMS = 8;
  localparam int RETURN_CREDITS = 2;
  localparam int WRITE_ENTRIES = 3;

  // clocks and resets
  real period_ns = 0.943;
  longint clk_high_ps = 472;
  longint clk_low_ps = 471;
  logic clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic rst_n = 1'b1;
  logic sensor_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // core ports
  logic wr_valid [CORES];
  logic wr_ready [CORES];
  logic [12:0] wr_addr [CORES];
  logic [127:0] wr_data [CORES];
  logic [1:0] wr_slot [CORES];
  logic [2:0] wr_column [CORES];
  logic [7:0] wr_row [CORES];
  logic rd_valid [CORES];
  logic rd_ready [CORES];
  logic [12:0] rd_addr [CORES];
  logic [3:0] rd_tag [CORES];
  logic [1:0] rd_slot [CORES];
  logic [2:0] rd_column [CORES];
  logic [7:0] rd_row [CORES];
  logic ret_valid [CORES];
  logic ret_ready [CORES];
  logic [127:0] ret_data [CORES];
  logic [3:0] ret_tag [CORES];
  logic msg_valid [CORES];
  logic msg_ready [CORES];
  logic [1:0] msg_type [CORES];
  logic [1:0] msg_slot [CORES];
  logic [2:0] msg_column [CORES];
  logic [7:0] msg_row [CORES];

  // sideband
  logic sb_enable = 1'b0;
  logic sb_channel = 1'b0;
  logic [9:0] sb_value;
  logic sb_valid;

`define MFS_CORE_PORTS(k) \
    .c``k``_wr_valid (wr_valid[k]), \
    .c``k``_wr_ready (wr_ready[k]), \
    .c``k``_wr_addr (wr_addr[k]), \
    .c``k``_wr_data (wr_data[k]), \
    .c``k``_wr_slot (wr_slot[k]), \
    .c``k``_wr_column (wr_column[k]), \
    .c``k``_wr_row (wr_row[k]), \
    .c``k``_rd_valid (rd_valid[k]), \
    .c``k``_rd_ready (rd_ready[k]), \
    .c``k``_rd_addr (rd_addr[k]), \
    .c``k``_rd_tag (rd_tag[k]), \
    .c``k``_rd_slot (rd_slot[k]), \
    .c``k``_rd_column (rd_column[k]), \
    .c``k``_rd_row (rd_row[k]), \
    .c``k``_ret_valid (ret_valid[k]), \
    .c``k``_ret_ready (ret_ready[k]), \
    .c``k``_ret_data (ret_data[k]), \
    .c``k``_ret_tag (ret_tag[k]), \
    .c``k``_msg_valid (msg_valid[k]), \
    .c``k``_msg_ready (msg_ready[k]), \
    .c``k``_msg_type (msg_type[k]), \
    .c``k``_msg_slot (msg_slot[k]), \
    .c``k``_msg_column (msg_column[k]), \
    .c``k``_msg_row (msg_row[k]),

  mfs_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .sensor_clk (sensor_clk),
    .sensor_rst_n (sensor_rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    `MFS_CORE_PORTS(0)
    `MFS_CORE_PORTS(1)
    `MFS_CORE_PORTS(2)
    `MFS_CORE_PORTS(3)
    .sb_enable (sb_enable),
    .sb_channel (sb_channel),
    .sb_value (sb_value),
    .sb_valid (sb_valid)
  );

`undef MFS_CORE_PORTS

  // bench state
  typedef struct {
    int addr;
    logic [127:0] data;
    int slot;
    int column;
    int row;
  } write_item_t;

  typedef struct {
    int id;
    int addr;
    int tag;
    int slot;
    int column;
    int row;
  } read_item_t;

  typedef struct {
    int kind;
    int slot;
    int column;
    int row;
  } message_item_t;

  typedef logic [127:0] data_queue_t [$];
  typedef int id_queue_t [$];

  mfs_model model;
  string test_name;
  longint cycle = 0;
  longint watchdog_cycles = 40000;
  event sampled;

  write_item_t write_queue [CORES][$];
  read_item_t read_queue [CORES][$];
  message_item_t message_queue [CORES][$];
  bit wr_taken [CORES] = '{default: 0};
  bit rd_taken [CORES] = '{default: 0};
  bit msg_taken [CORES] = '{default: 0};
  int offered_read [CORES] = '{default: 0};
  bit [TAGS-1:0] tag_busy [CORES] = '{default: 0};
  bit hold_return [CORES] = '{default: 0};
  int return_ready_percent [CORES] = '{default: 100};
  int offer_percent [CORES] = '{default: 100};
  bit drop_offers = 0;
  bit freeze_offers = 0;

  int data_serial = 0;
  int read_serial = 0;
  longint writes_pushed [CORES] = '{default: 0};
  longint writes_accepted [CORES] = '{default: 0};
  longint reads_accepted [CORES] = '{default: 0};
  longint messages_accepted [CORES] = '{default: 0};
  longint returns_seen [CORES] = '{default: 0};
  longint message_cycle [CORES] = '{default: 0};
  longint first_write_cycle [CORES] = '{default: 0};
  longint first_read_cycle [CORES] = '{default: 0};
  longint first_message_cycle [CORES] = '{default: 0};
  bit [2:0] ready_waiting [CORES] = '{default: 0};
  bit return_waiting [CORES] = '{default: 0};
  bit message_waiting [CORES] = '{default: 0};
  bit release_waiting [CORES] = '{default: 0};
  message_item_t message_held [CORES];
  longint message_offered [CORES] = '{default: 0};
  longint message_ready_cycle [CORES] = '{default: -1};
  bit released_once = 0;
  bit sensor_released_once = 0;
  longint clear_cycle = -1;

  // streams
  bit streaming [CORES] = '{default: 0};
  int stream_writes [CORES] = '{default: 0};
  int stream_reads [CORES] = '{default: 0};
  int stream_write_start [CORES] = '{default: 0};
  int stream_read_start [CORES] = '{default: 0};
  int stream_write_slot [CORES] = '{default: 0};
  int stream_write_column [CORES] = '{default: 0};
  int stream_write_base [CORES] = '{default: 0};
  int stream_read_slot [CORES] = '{default: 0};
  int stream_read_column [CORES] = '{default: 0};
  int stream_read_base [CORES] = '{default: 0};
  int commit_row_due [CORES][$];
  longint commit_after [CORES][$];
  int region_base [CORES] = '{512, 1536, 2560, 3584};
  bit spread_streams = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high_ps = longint'(period_ns * 500.0);
    clk_low_ps = longint'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #7.3ns;
    forever #10ns sensor_clk = ~sensor_clk;
  end

  // drivers, on the falling edge
  always @(negedge clk) begin
    for (int k = 0; k < CORES; k++) begin
      if (drop_offers) begin
        wr_valid[k] = 1'b0;
        msg_valid[k] = 1'b0;
        if (rd_valid[k] && !rd_taken[k])
          tag_busy[k][rd_tag[k]] = 1'b0;
        rd_valid[k] = 1'b0;
      end
      if (wr_taken[k])
        wr_valid[k] = 1'b0;
      if (rd_taken[k])
        rd_valid[k] = 1'b0;
      if (msg_taken[k])
        msg_valid[k] = 1'b0;
      wr_taken[k] = 1'b0;
      rd_taken[k] = 1'b0;
      msg_taken[k] = 1'b0;
      if (!freeze_offers)
        offer(k);
      ret_ready[k] = !hold_return[k] && ($urandom_range(99) < return_ready_percent[k]);
    end
    drop_offers = 1'b0;
  end

  function automatic void offer(int k);
    if (!wr_valid[k] && write_queue[k].size() > 0 && offer_now(k)) begin
      write_item_t item = write_queue[k].pop_front();
      wr_valid[k] = 1'b1;
      wr_addr[k] = 13'(item.addr);
      wr_data[k] = item.data;
      wr_slot[k] = 2'(item.slot);
      wr_column[k] = 3'(item.column);
      wr_row[k] = 8'(item.row);
    end

    if (!rd_valid[k] && read_queue[k].size() > 0 && offer_now(k)) begin
      int tag = read_queue[k][0].tag >= 0 ? read_queue[k][0].tag : free_tag(k);
      if (tag >= 0 && !tag_busy[k][tag]) begin
        read_item_t item = read_queue[k].pop_front();
        tag_busy[k][tag] = 1'b1;
        offered_read[k] = item.id;
        rd_valid[k] = 1'b1;
        rd_addr[k] = 13'(item.addr);
        rd_tag[k] = 4'(tag);
        rd_slot[k] = 2'(item.slot);
        rd_column[k] = 3'(item.column);
        rd_row[k] = 8'(item.row);
      end
    end

    if (!msg_valid[k] && message_queue[k].size() > 0) begin
      message_item_t item = message_queue[k].pop_front();
      message_offered[k] = cycle + 1;
      msg_valid[k] = 1'b1;
      msg_type[k] = 2'(item.kind);
      msg_slot[k] = 2'(item.slot);
      msg_column[k] = 3'(item.column);
      msg_row[k] = 8'(item.row);
    end
  endfunction

  function automatic bit offer_now(int k);
    return $urandom_range(99) < offer_percent[k];
  endfunction

  function automatic int free_tag(int k);
    for (int tag = 0; tag < TAGS; tag++)
      if (!tag_busy[k][tag])
        return tag;
    return -1;
  endfunction

  // monitor, on the rising edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      check_quiet("at a rising edge of clk");
      ready_waiting = '{default: 0};
      return_waiting = '{default: 0};
      message_waiting = '{default: 0};
      release_waiting = '{default: 0};
    end
    else begin
      for (int k = 0; k < CORES; k++)
        if (wr_valid[k] && wr_ready[k]) begin
          void'(model.write(cycle, k, int'(wr_addr[k]), wr_data[k], int'(wr_slot[k]),
                            int'(wr_column[k]), int'(wr_row[k])));
          wr_taken[k] = 1'b1;
          writes_accepted[k]++;
          first_write_cycle[k] = first_write_cycle[k] < 0 ? cycle : first_write_cycle[k];
        end
      for (int k = 0; k < CORES; k++)
        if (rd_valid[k] && rd_ready[k]) begin
          model.read(cycle, offered_read[k], k, int'(rd_addr[k]), int'(rd_tag[k]), int'(rd_slot[k]),
                     int'(rd_column[k]), int'(rd_row[k]));
          rd_taken[k] = 1'b1;
          reads_accepted[k]++;
          first_read_cycle[k] = first_read_cycle[k] < 0 ? cycle : first_read_cycle[k];
        end
      for (int k = 0; k < CORES; k++)
        if (ret_valid[k] && ret_ready[k]) begin
          if (model.return_seen(cycle, k, int'(ret_tag[k]), ret_data[k]) >= 0)
            tag_busy[k][ret_tag[k]] = 1'b0;
          returns_seen[k]++;
        end
      for (int k = 0; k < CORES; k++) begin
        check_message_held(k);
        if (msg_valid[k] && !msg_ready[k] && msg_type[k] == 2'(RELEASE) && !release_waiting[k])
          model.apply_release(cycle, k, int'(msg_slot[k]), int'(msg_column[k]), int'(msg_row[k]));
        release_waiting[k] = msg_valid[k] && !msg_ready[k] && msg_type[k] == 2'(RELEASE);
        if (msg_ready[k])
          message_ready_cycle[k] = cycle;
      end
      for (int k = 0; k < CORES; k++)
        if (msg_valid[k] && msg_ready[k]) begin
          if (k == 0 && msg_type[0] == 2'(CONFIGURE) && msg_column[0] == 3'(REG_CLEAR) &&
              cycle - message_cycle[0] < CLEAR_QUIET)
            model.error($sformatf("%s broken by the bench: cycle %0d, core 0 sent a clear %0d cycles after its previous message",
                                  RULE_CORES, cycle, cycle - message_cycle[0]));
          model.message(cycle, k, int'(msg_type[k]), int'(msg_slot[k]), int'(msg_column[k]),
                        int'(msg_row[k]));
          msg_taken[k] = 1'b1;
          messages_accepted[k]++;
          message_cycle[k] = cycle;
          first_message_cycle[k] = first_message_cycle[k] < 0 ? cycle : first_message_cycle[k];
        end
      model.step(cycle);
      check_held();
      if (released_once && scan_out !== '0)
        model.error($sformatf("cycle %0d: scan_out is %h in functional operation", cycle, scan_out));
    end
    if (cycle > watchdog_cycles) begin
      $display("BENCH ERROR watchdog: test %s still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    -> sampled;
  end

  // a raised ready or return valid stays high until its transfer
  function automatic void check_held();
    string names [3] = '{"wr", "rd", "msg"};
    bit ready [3];
    bit valid [3];
    for (int k = 0; k < CORES; k++) begin
      ready = '{wr_ready[k], rd_ready[k], msg_ready[k]};
      valid = '{wr_valid[k], rd_valid[k], msg_valid[k]};
      for (int channel = 0; channel < 3; channel++) begin
        if (ready_waiting[k][channel] && !ready[channel])
          model.error($sformatf("cycle %0d: c%0d_%s_ready fell without a transfer", cycle, k, names[channel]));
        ready_waiting[k][channel] = ready[channel] && !valid[channel];
      end
      if (return_waiting[k] && !ret_valid[k])
        model.error($sformatf("cycle %0d: c%0d_ret_valid fell without a transfer", cycle, k));
      return_waiting[k] = ret_valid[k] && !ret_ready[k];
    end
  endfunction

  // the store may apply a release that waits for ready, so a core holds a
  // waiting message as it is
  function automatic void check_message_held(int k);
    if (message_waiting[k] && (msg_valid[k] !== 1'b1 || msg_type[k] != 2'(message_held[k].kind) ||
                               msg_slot[k] != 2'(message_held[k].slot) ||
                               msg_column[k] != 3'(message_held[k].column) || msg_row[k] != 8'(message_held[k].row)))
      model.error($sformatf("%s broken by the bench: cycle %0d, core %0d changed c%0d_msg_ while its message waited for ready",
                            RULE_CORES, cycle, k, k));
    message_waiting[k] = msg_valid[k] && !msg_ready[k];
    message_held[k].kind = int'(msg_type[k]);
    message_held[k].slot = int'(msg_slot[k]);
    message_held[k].column = int'(msg_column[k]);
    message_held[k].row = int'(msg_row[k]);
  endfunction

  // every ready and return valid is low while rst_n is low
  function automatic void check_quiet(string when);
    for (int k = 0; k < CORES; k++) begin
      if (wr_ready[k] !== 1'b0)
        model.error($sformatf("cycle %0d: c%0d_wr_ready is not low with rst_n low, %s", cycle, k, when));
      if (rd_ready[k] !== 1'b0)
        model.error($sformatf("cycle %0d: c%0d_rd_ready is not low with rst_n low, %s", cycle, k, when));
      if (msg_ready[k] !== 1'b0)
        model.error($sformatf("cycle %0d: c%0d_msg_ready is not low with rst_n low, %s", cycle, k, when));
      if (ret_valid[k] !== 1'b0)
        model.error($sformatf("cycle %0d: c%0d_ret_valid is not low with rst_n low, %s", cycle, k, when));
    end
  endfunction

  always @(negedge clk)
    if (!rst_n)
      check_quiet("at a falling edge of clk");

  // a pulse of rst_n between two rising edges also takes back ready
  always @(negedge rst_n) begin
    model.reset();
    ready_waiting = '{default: 0};
    return_waiting = '{default: 0};
    message_waiting = '{default: 0};
    release_waiting = '{default: 0};
    for (int k = 0; k < CORES; k++)
      for (int tag = 0; tag < TAGS; tag++)
        if (!(rd_valid[k] && rd_tag[k] == tag))
          tag_busy[k][tag] = 1'b0;
    #10ps;
    if (!rst_n)
      check_quiet("10 ps after rst_n fell");
  end

  // sideband checks
  int sensor_cycle = 0;
  int sideband_steady_since = 0;
  int sideband_last_pulse = -100;
  int sideband_pulses = 0;
  int sideband_reset_edges = 0;
  bit sideband_enable_seen = 0;
  bit sideband_channel_seen = 0;
  bit sideband_valid_seen = 0;

  always @(posedge sensor_clk) begin
    sensor_cycle++;
    if (!sensor_rst_n) begin
      if (sensor_released_once && sideband_reset_edges > 0 && (sb_valid !== 1'b0 || sb_value !== '0))
        model.error($sformatf("sensor cycle %0d: sb_valid %b sb_value %0d with sensor_rst_n low after an edge",
                              sensor_cycle, sb_valid, sb_value));
      sideband_reset_edges++;
      sideband_steady_since = sensor_cycle;
    end
    else begin
      sideband_reset_edges = 0;
      if (sb_enable !== sideband_enable_seen || sb_channel !== sideband_channel_seen)
        sideband_steady_since = sensor_cycle;
      if (sb_valid === 1'b1) begin
        if (sideband_valid_seen)
          model.error($sformatf("sensor cycle %0d: sb_valid high in two cycles in a row", sensor_cycle));
        if (sensor_cycle - sideband_steady_since > 8 && sb_value !== (sb_channel ? 10'd700 : 10'd400))
          model.error($sformatf("sensor cycle %0d: sb_value %0d on channel %0d", sensor_cycle, sb_value, sb_channel));
        if (sensor_cycle - sideband_steady_since > 12 && sensor_cycle - sideband_last_pulse != 4)
          model.error($sformatf("sensor cycle %0d: result %0d cycles after the previous one, not 4",
                                sensor_cycle, sensor_cycle - sideband_last_pulse));
        if (!sb_enable && sensor_cycle - sideband_steady_since > 8)
          model.error($sformatf("sensor cycle %0d: sb_valid with sb_enable low", sensor_cycle));
        sideband_last_pulse = sensor_cycle;
        sideband_pulses++;
      end
      else if (sb_valid !== 1'b0)
        model.error($sformatf("sensor cycle %0d: sb_valid is %b", sensor_cycle, sb_valid));
      if (sb_enable && sensor_cycle - sideband_steady_since > 12 && sensor_cycle - sideband_last_pulse > 4)
        model.error($sformatf("sensor cycle %0d: no sensor result for %0d cycles with sb_enable high",
                              sensor_cycle, sensor_cycle - sideband_last_pulse));
    end
    sideband_enable_seen = sb_enable;
    sideband_channel_seen = sb_channel;
    sideband_valid_seen = sb_valid === 1'b1;
  end

  always @(posedge sensor_clk)
    if (!sensor_rst_n) begin
      #1ns;
      if (!sensor_rst_n && sensor_released_once && (sb_valid !== 1'b0 || sb_value !== '0))
        model.error($sformatf("sensor cycle %0d: sb_valid %b sb_value %0d after an edge with sensor_rst_n low",
                              sensor_cycle, sb_valid, sb_value));
    end

  task automatic sideband_set(bit enable, bit channel);
    @(negedge sensor_clk);
    sb_enable = enable;
    sb_channel = channel;
  endtask

  // streams keep every channel of a core busy
  always @(sampled)
    for (int k = 0; k < CORES; k++)
      if (streaming[k])
        top_up(k);

  function automatic void top_up(int k);
    while (commit_after[k].size() > 0 && writes_accepted[k] >= commit_after[k][0]) begin
      push_message(k, COMMIT, stream_write_slot[k], stream_write_column[k], commit_row_due[k][0]);
      void'(commit_after[k].pop_front());
      void'(commit_row_due[k].pop_front());
    end
    while (write_queue[k].size() < 4) begin
      int row = stream_writes[k] / ROW_PAIRS;
      void'(push_write(k, stream_write_addr(k, stream_writes[k]), stream_write_slot[k],
                       stream_write_column[k], row));
      stream_writes[k]++;
      if (stream_writes[k] % ROW_PAIRS == 0) begin
        commit_row_due[k].push_back(row);
        commit_after[k].push_back(writes_pushed[k]);
      end
    end
    while (read_queue[k].size() < 4) begin
      int offset = (stream_read_start[k] + stream_reads[k]) % (READ_ROWS * ROW_PAIRS);
      void'(push_read(k, stream_read_base[k] + offset, stream_read_slot[k], stream_read_column[k],
                      offset / ROW_PAIRS));
      stream_reads[k]++;
    end
  endfunction

  function automatic int stream_write_addr(int k, int n);
    return (stream_write_base[k] + (stream_write_start[k] + n) % (RING_ROWS * ROW_PAIRS)) % PAIRS;
  endfunction

  // each core writes slot k column 0 and reads the region of the next core
  function automatic void stream_setup(int k);
    stream_write_slot[k] = k;
    stream_write_column[k] = 0;
    stream_write_base[k] = spread_streams ? $urandom_range(PAIRS - 1) : k * 1024;
    stream_read_slot[k] = (k + 1) % CORES;
    stream_read_column[k] = 1;
    stream_read_base[k] = region_base[(k + 1) % CORES];
    stream_write_start[k] = $urandom_range(RING_ROWS * ROW_PAIRS - 1);
    stream_read_start[k] = $urandom_range(READ_ROWS * ROW_PAIRS - 1);
    stream_writes[k] = 0;
    stream_reads[k] = 0;
    commit_row_due[k].delete();
    commit_after[k].delete();
  endfunction

  // requests

  // odd writes carry their header inverted, because the serial, core and
  // address fields alone never set the upper bits of a pair
  function automatic logic [127:0] push_write(int k, int addr, int slot, int column, int row);
    logic [63:0] header = {32'(data_serial), 8'(k), 8'h5a, 16'(addr % PAIRS)};
    if (data_serial % 2 == 1)
      header = ~header;
    return push_data(k, addr, slot, column, row, {header, $urandom, $urandom});
  endfunction

  function automatic logic [127:0] push_data(int k, int addr, int slot, int column, int row, logic [127:0] data);
    write_item_t item;
    item.addr = addr % PAIRS;
    item.slot = slot;
    item.column = column;
    item.row = row;
    item.data = data;
    data_serial++;
    write_queue[k].push_back(item);
    writes_pushed[k]++;
    return item.data;
  endfunction

  function automatic int push_read(int k, int addr, int slot, int column, int row, int tag = -1);
    read_item_t item;
    item.id = read_serial++;
    item.addr = addr % PAIRS;
    item.tag = tag;
    item.slot = slot;
    item.column = column;
    item.row = row;
    read_queue[k].push_back(item);
    return item.id;
  endfunction

  function automatic void push_message(int k, int kind, int slot, int column, int row);
    message_item_t item;
    item.kind = kind;
    item.slot = slot;
    item.column = column;
    item.row = row;
    message_queue[k].push_back(item);
  endfunction

  function automatic void configure_slot(int slot, int depth, int readers);
    push_message(0, CONFIGURE, slot, REG_DEPTH, depth);
    push_message(0, CONFIGURE, slot, REG_READERS, readers);
  endfunction

  // core 0 sends a clear only with its message channel empty
  task automatic clear_slot(int slot);
    wait_messages(0);
    while (cycle - message_cycle[0] < CLEAR_QUIET)
      tick();
    push_message(0, CONFIGURE, slot, REG_CLEAR, 0);
    wait_messages(0);
    clear_cycle = message_cycle[0];
  endtask

  // the new frame of a cleared slot starts CLEAR_GAP cycles after the clear
  task automatic wait_clear_gap();
    while (cycle <= clear_cycle + CLEAR_GAP)
      tick();
  endtask

  // one pair in each of count consecutive addresses from base
  function automatic data_queue_t write_row(int k, int slot, int column, int row, int base, int count);
    data_queue_t data;
    for (int i = 0; i < count; i++)
      data.push_back(push_write(k, base + i, slot, column, row));
    return data;
  endfunction

  function automatic id_queue_t read_row(int k, int slot, int column, int row, int base, int count);
    id_queue_t ids;
    for (int i = 0; i < count; i++)
      ids.push_back(push_read(k, base + i, slot, column, row));
    return ids;
  endfunction

  // waiting

  task automatic tick(int cycles = 1);
    repeat (cycles) @(sampled);
  endtask

  function automatic bit channels_empty(int k);
    return write_queue[k].size() == 0 && !wr_valid[k] && read_queue[k].size() == 0 && !rd_valid[k] &&
           message_queue[k].size() == 0 && !msg_valid[k];
  endfunction

  task automatic wait_writes(int k, int limit = 200);
    for (int i = 0; i < limit; i++) begin
      if (write_queue[k].size() == 0 && !wr_valid[k])
        return;
      tick();
    end
    model.error($sformatf("cycle %0d: core %0d writes still not accepted after %0d cycles", cycle, k, limit));
  endtask

  task automatic wait_messages(int k, int limit = 200);
    for (int i = 0; i < limit; i++) begin
      if (message_queue[k].size() == 0 && !msg_valid[k])
        return;
      tick();
    end
    model.error($sformatf("cycle %0d: core %0d messages still not accepted after %0d cycles", cycle, k, limit));
  endtask

  task automatic wait_reads_accepted(int k, int limit = 200);
    for (int i = 0; i < limit; i++) begin
      if (read_queue[k].size() == 0 && !rd_valid[k])
        return;
      tick();
    end
    model.error($sformatf("cycle %0d: core %0d reads still not accepted after %0d cycles", cycle, k, limit));
  endtask

  task automatic wait_idle(int limit = 1000);
    for (int i = 0; i < limit; i++) begin
      bit idle = 1;
      for (int k = 0; k < CORES; k++)
        if (!channels_empty(k) || model.outstanding_reads(k) > 0)
          idle = 0;
      if (idle)
        return;
      tick();
    end
    for (int k = 0; k < CORES; k++)
      model.error($sformatf("cycle %0d: not idle after %0d cycles: core %0d has %0d writes, %0d reads, %0d messages queued and %0d reads outstanding",
                            cycle, limit, k, write_queue[k].size() + wr_valid[k],
                            read_queue[k].size() + rd_valid[k], message_queue[k].size() + msg_valid[k],
                            model.outstanding_reads(k)));
  endtask

  task automatic wait_returned(int ids [$], int limit, string what);
    for (int i = 0; i < limit; i++) begin
      bit done = 1;
      foreach (ids[j])
        if (!model.returned(ids[j]))
          done = 0;
      if (done)
        return;
      tick();
    end
    model.error($sformatf("cycle %0d: %s: a read has not returned after %0d cycles", cycle, what, limit));
  endtask

  task automatic expect_waiting(int ids [$], int cycles, string what);
    repeat (cycles) begin
      foreach (ids[j])
        if (model.returned(ids[j])) begin
          model.error($sformatf("cycle %0d: %s: read returned in cycle %0d, but must still wait",
                                cycle, what, model.return_cycle(ids[j])));
          return;
        end
      tick();
    end
  endtask

  function automatic void expect_data(int id, logic [127:0] expected, string what);
    if (model.returned(id) && model.return_data(id) !== expected)
      model.error($sformatf("%s: read returned %032h in cycle %0d, expected %032h",
                            what, model.return_data(id), model.return_cycle(id), expected));
  endfunction

  function automatic void expect_either(int id, logic [127:0] first, logic [127:0] second, string what);
    if (model.returned(id) && model.return_data(id) !== first && model.return_data(id) !== second)
      model.error($sformatf("%s: read returned %032h in cycle %0d, expected %032h or %032h",
                            what, model.return_data(id), model.return_cycle(id), first, second));
  endfunction

  // a commit accepted in cycle t lets the stalled read return by t + 10
  task automatic expect_released_by(int id, int k, string what);
    longint accepted;
    int ids [$];
    wait_messages(k);
    accepted = message_cycle[k];
    ids.push_back(id);
    wait_returned(ids, 40, what);
    if (model.returned(id) && model.return_cycle(id) > accepted + 10)
      model.error($sformatf("%s: commit accepted in cycle %0d, stalled read returned in cycle %0d, later than 10 cycles",
                            what, accepted, model.return_cycle(id)));
  endtask

  // resets

  task automatic start_up();
    #100ps;
    rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    tick(6);
    #(clk_low_ps * 1ps / 2);
    rst_n = 1'b1;
    @(posedge sensor_clk);
    #3ns;
    sensor_rst_n = 1'b1;
    sensor_released_once = 1'b1;
    wait_ready(12);
    released_once = 1'b1;
  endtask

  task automatic restart();
    tick();
    #(clk_low_ps * 1ps / 2);
    rst_n = 1'b0;
    tick(4);
    #(clk_low_ps * 1ps / 2);
    rst_n = 1'b1;
    wait_ready(12);
  endtask

  // every ready rises no later than the eighth rising edge after rst_n rises
  task automatic wait_ready(int limit);
    bit [2:0] seen [CORES] = '{default: 0};
    for (int edge_count = 1; edge_count <= limit; edge_count++) begin
      bit all = 1;
      @(posedge clk);
      #1ps;
      for (int k = 0; k < CORES; k++) begin
        seen[k][0] |= wr_ready[k];
        seen[k][1] |= rd_ready[k];
        seen[k][2] |= msg_ready[k];
        all &= seen[k][0] && seen[k][1] && seen[k][2];
      end
      if (all)
        return;
      if (edge_count == 8)
        for (int k = 0; k < CORES; k++)
          if (!(seen[k][0] && seen[k][1] && seen[k][2]))
            model.error($sformatf("core %0d ready outputs %b%b%b not all high by the eighth edge after rst_n rose",
                                  k, seen[k][0], seen[k][1], seen[k][2]));
    end
  endtask

  function automatic void flush_queues();
    for (int k = 0; k < CORES; k++) begin
      write_queue[k].delete();
      read_queue[k].delete();
      message_queue[k].delete();
      streaming[k] = 1'b0;
      commit_row_due[k].delete();
      commit_after[k].delete();
      writes_pushed[k] = writes_accepted[k];
    end
  endfunction

  // every core writes its own slot, column 1, and commits each row
  task automatic prepare_regions();
    for (int s = 0; s < SLOTS; s++)
      configure_slot(s, RING_ROWS, 0);
    for (int row = 0; row < READ_ROWS; row++) begin
      for (int k = 0; k < CORES; k++)
        void'(write_row(k, k, 1, row, region_base[k] + row * ROW_PAIRS, ROW_PAIRS));
      for (int k = 0; k < CORES; k++) begin
        wait_writes(k);
        push_message(k, COMMIT, k, 1, row);
      end
    end
    wait_idle();
  endtask

  // a stream that would read the avoided slot reads the next slot instead
  task automatic start_streams(int first = 0, int avoid = -1);
    for (int k = first; k < CORES; k++) begin
      stream_setup(k);
      if (stream_read_slot[k] == avoid) begin
        stream_read_slot[k] = (avoid + 1) % CORES;
        stream_read_base[k] = region_base[stream_read_slot[k]];
      end
      streaming[k] = 1'b1;
    end
  endtask

  task automatic stop_streams();
    for (int k = 0; k < CORES; k++)
      streaming[k] = 1'b0;
    for (int k = 0; k < CORES; k++)
      wait_writes(k, 400);
    for (int k = 0; k < CORES; k++)
      while (commit_after[k].size() > 0) begin
        push_message(k, COMMIT, stream_write_slot[k], stream_write_column[k], commit_row_due[k][0]);
        void'(commit_after[k].pop_front());
        void'(commit_row_due[k].pop_front());
      end
  endtask

  function automatic longint accesses(int k);
    return writes_accepted[k] + reads_accepted[k];
  endfunction

  // tests

  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    longint total;
    int window = 1500;
    real rate;

    // start pairs anywhere in the store, so that streams of two cores can
    // meet in one bank in step
    spread_streams = 1'b1;
    for (int k = 0; k < CORES; k++)
      region_base[k] = $urandom_range(PAIRS - 1);
    prepare_regions();
    start_streams();
    tick(200);
    start_count = 0;
    for (int k = 0; k < CORES; k++)
      start_count += accesses(k);
    start_cycle = cycle;
    for (int i = 0; i < window; i++) begin
      tick();
      for (int k = 0; k < CORES; k++)
        if (write_queue[k].size() == 0 || read_queue[k].size() == 0)
          model.error($sformatf("cycle %0d: core %0d ran out of requests in the measured window", cycle, k));
    end
    total = -start_count;
    for (int k = 0; k < CORES; k++)
      total += accesses(k);
    rate = real'(total) / real'(cycle - start_cycle);
    $display("workload: %0d reads and writes in %0d cycles, cycles %0d to %0d", total, cycle - start_cycle,
             start_cycle, cycle);
    for (int k = 0; k < CORES; k++)
      $display("workload: core %0d wrote from pair %0d and read from pair %0d, %0d writes and %0d reads in all",
               k, stream_write_addr(k, 0), (stream_read_base[k] + stream_read_start[k]) % PAIRS, writes_accepted[k],
               reads_accepted[k]);
    stop_streams();
    wait_idle();
    $display("FIGURE accesses_per_cycle %0.2f", rate);
  endtask

  task automatic test_latency();
    int worst = 0;
    string credit_timing;
    logic [127:0] data [$];
    configure_slot(0, 4, 0);
    data = write_row(0, 0, 3, 0, SCRATCH, BANKS);
    wait_writes(0);
    push_message(0, COMMIT, 0, 3, 0);
    wait_idle();
    tick(20);
    for (int k = 0; k < CORES; k++)
      for (int b = 0; b < BANKS; b++) begin
        int ids [$];
        int latency;
        ids.push_back(push_read(k, SCRATCH + b, 0, 3, 0));
        wait_returned(ids, 40, "uncontended read");
        latency = int'(model.return_cycle(ids[0]) - model.read_cycle(ids[0]));
        expect_data(ids[0], data[b], "uncontended read");
        $display("latency: core %0d bank %0d read returned after %0d cycles", k, b, latency);
        if (latency > worst)
          worst = latency;
        if (latency != 8)
          model.error($sformatf("core %0d read of bank %0d returned after %0d cycles; the specification gives 8 (Latency and throughput)",
                                k, b, latency));
        tick(5);
      end

    // three reads of one bank back to back
    // the third waits for a return credit, and since the specification treats
    // every core and bank alike, its return must come at the same cycle for all
    for (int k = 0; k < CORES; k++)
      for (int b = 0; b < BANKS; b++) begin
        int ids [$];
        string timing = "";
        for (int i = 0; i < 3; i++)
          ids.push_back(push_read(k, SCRATCH + b, 0, 3, 0));
        wait_returned(ids, 60, "reads of one bank back to back");
        foreach (ids[i]) begin
          expect_data(ids[i], data[b], "reads of one bank back to back");
          timing = {timing, $sformatf(" %0d/%0d", model.read_cycle(ids[i]) - model.read_cycle(ids[0]),
                                      model.return_cycle(ids[i]) - model.read_cycle(ids[0]))};
        end
        $display("latency: core %0d bank %0d, three reads accepted/returned at%s", k, b, timing);
        for (int i = 0; i < 2; i++)
          if (model.returned(ids[i]) && model.return_cycle(ids[i]) - model.read_cycle(ids[i]) != 8)
            model.error($sformatf("core %0d read %0d of three to bank %0d returned after %0d cycles; back-to-back reads each keep the 8 of Latency and throughput",
                                  k, i + 1, b, model.return_cycle(ids[i]) - model.read_cycle(ids[i])));
        if (k == 0 && b == 0)
          credit_timing = timing;
        else if (timing != credit_timing)
          model.error($sformatf("core %0d bank %0d: three reads accepted/returned at%s, core 0 bank 0 at%s",
                                k, b, timing, credit_timing));
        tick(5);
      end
    $display("FIGURE read_latency_cycles %0d", worst);
    check_data_lanes();
  endtask

  // a pair and its complement through every SRAM of every bank, written by
  // each core in turn and read back by the next core
  task automatic check_data_lanes();
    logic [127:0] data [$];
    int ids [$];

    for (int bank = 0; bank < BANKS; bank++)
      for (int sram = 0; sram < SRAMS; sram++) begin
        int k = (bank + sram) % CORES;
        int addr = sram * (PAIRS / SRAMS) + 128 * BANKS + bank;
        logic [127:0] pattern = push_write(k, addr, 1, k, 0);
        data.push_back(pattern);
        data.push_back(push_data(k, addr + BANKS, 1, k, 0, ~pattern));
      end
    for (int k = 0; k < CORES; k++) begin
      wait_writes(k);
      push_message(k, COMMIT, 1, k, 0);
    end

    for (int bank = 0; bank < BANKS; bank++)
      for (int sram = 0; sram < SRAMS; sram++) begin
        int k = (bank + sram) % CORES;
        int addr = sram * (PAIRS / SRAMS) + 128 * BANKS + bank;
        ids.push_back(push_read((k + 1) % CORES, addr, 1, k, 0));
        ids.push_back(push_read((k + 1) % CORES, addr + BANKS, 1, k, 0));
      end
    wait_returned(ids, 200, "a pair and its complement through every SRAM");
    foreach (ids[i])
      expect_data(ids[i], data[i], $sformatf("a pair and its complement through SRAM %0d of bank %0d",
                                             (i / 2) % SRAMS, i / (2 * SRAMS)));
  endtask

  // write channel rate
  // Every write of a case is queued at once, so the bench holds wr_valid
  // high until the last one transfers, and a cycle without a transfer is a
  // cycle with wr_ready low.
  localparam int RATE_WRITES = 400;
  localparam int RATE_STRIDE = 7;
  localparam int BUSY_WRITES = 40;
  localparam int BUSY_BASE = 6400;
  localparam int HELD_READS = 6;

  task automatic test_write_rate();
    for (int k = 0; k < CORES; k++)
      rate_after_reset(k);

    for (int k = 0; k < CORES; k++) begin
      longint cycles [BANKS];
      bit slow = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        rate_one_bank(k, bank, cycles[bank]);
        slow |= cycles[bank] != RATE_WRITES;
      end
      if (slow)
        model.error($sformatf("write_rate, one idle bank: c%0d_wr_ took %0d, %0d, %0d and %0d cycles for %0d writes to bank 0, 1, 2 and 3 with c%0d_wr_valid held high; a core that holds valid high transfers once a cycle (Core ports)",
                              k, cycles[0], cycles[1], cycles[2], cycles[3], RATE_WRITES, k));
    end

    rate_all_cores();

    for (int k = 0; k < CORES; k++)
      rate_read_waiting(k);
    for (int k = 0; k < CORES; k++)
      rate_returns_held(k);
  endtask

  // wr_valid is already high when rst_n rises, so the first write transfers
  // in the first cycle in which wr_ready is high
  task automatic rate_after_reset(int k);
    string what = "after a reset, each write to the next bank";
    int first;
    int pairs [$];
    logic [127:0] data [$];

    wait_idle();
    tick();
    #(clk_low_ps * 1ps / 2);
    rst_n = 1'b0;
    first = model.writes.size();
    for (int i = 0; i < RATE_WRITES; i++) begin
      pairs.push_back(i * RATE_STRIDE);
      data.push_back(push_write(k, i * RATE_STRIDE, 0, 6, 0));
    end
    tick(4);
    #(clk_low_ps * 1ps / 2);
    rst_n = 1'b1;
    wait_ready(12);
    wait_writes(k, 4 * RATE_WRITES);
    expect_rate(k, write_span(k, first, -1, what), what);
    rate_read_back(k, pairs, data, 0, 6, 0);
  endtask

  // rows 0 to 3 of slot 1, column k, one row for each bank
  task automatic rate_one_bank(int k, int bank, output longint cycles);
    int first;
    longint offered;
    int pairs [$];
    logic [127:0] data [$];

    wait_idle();
    tick(20);
    first = model.writes.size();
    offered = cycle + 1;
    for (int i = 0; i < RATE_WRITES; i++) begin
      pairs.push_back(bank + BANKS * (RATE_WRITES * k + i));
      data.push_back(push_write(k, pairs[i], 1, k, bank));
    end
    wait_writes(k, 4 * RATE_WRITES);
    cycles = write_span(k, first, offered, $sformatf("every write to bank %0d", bank));
    rate_read_back(k, pairs, data, 1, k, bank, 8);
  endtask

  // core k writes bank (i + k) % 4 with its write i, so the four cores meet
  // at four different banks in every cycle
  task automatic rate_all_cores();
    string what = "all four cores at once, each in another bank";
    int first;
    longint offered;
    longint finish = 0;
    int total = 0;
    int pairs [CORES][$];
    logic [127:0] data [CORES][$];

    wait_idle();
    tick(20);
    first = model.writes.size();
    offered = cycle + 1;
    for (int k = 0; k < CORES; k++)
      for (int i = 0; i < RATE_WRITES; i++) begin
        pairs[k].push_back(BANKS * (RATE_WRITES * k + i) + (i + k) % BANKS);
        data[k].push_back(push_write(k, pairs[k][i], 2, k, 0));
      end
    for (int k = 0; k < CORES; k++)
      wait_writes(k, 4 * RATE_WRITES);
    for (int k = 0; k < CORES; k++)
      expect_rate(k, write_span(k, first, offered, what), what);

    foreach (model.writes[id])
      if (id >= first) begin
        total++;
        if (model.writes[id].cycle > finish)
          finish = model.writes[id].cycle;
      end
    $display("write_rate: %s, %0d writes in %0d cycles, %0.2f accesses per cycle", what, total,
             finish - offered + 1, real'(total) / real'(finish - offered + 1));
    for (int k = 0; k < CORES; k++)
      rate_read_back(k, pairs[k], data[k], 2, k, 0);
  endtask

  // a read stays in c<k>_rd_ while its row is not committed, and holds only
  // that channel
  task automatic rate_read_waiting(int k);
    string what = "a read of the core waiting for its commit";
    int base = BUSY_BASE + 128 * k;
    int first;
    longint offered;
    int ids [$];
    int pairs [$];
    logic [127:0] data [$];
    logic [127:0] read_data;

    wait_idle();
    tick(20);
    read_data = push_write(k, base + BUSY_WRITES, 3, k, 0);
    wait_writes(k);
    for (int i = 0; i < 3; i++)
      ids.push_back(push_read(k, base + BUSY_WRITES, 3, k, 0));
    wait_read_held(k, what);

    first = model.writes.size();
    offered = cycle + 1;
    for (int i = 0; i < BUSY_WRITES; i++) begin
      pairs.push_back(base + i);
      data.push_back(push_write(k, pairs[i], 0, k, 0));
    end
    wait_writes(k, 4 * BUSY_WRITES);
    expect_busy_rate(k, first, offered, what);

    push_message(k, COMMIT, 3, k, 0);
    wait_returned(ids, 100, what);
    foreach (ids[i])
      expect_data(ids[i], read_data, $sformatf("write_rate, %s, core %0d read %0d", what, k, i));
    rate_read_back(k, pairs, data, 0, k, 0);
  endtask

  // returns held by c<k>_ret_ready low use the core's return space in one
  // bank, so its next reads wait in c<k>_rd_
  task automatic rate_returns_held(int k);
    string what = "returns of the core held by its ret_ready";
    int base = BUSY_BASE + 128 * k + 64;
    int first;
    longint offered;
    int ids [$];
    int pairs [$];
    logic [127:0] data [$];
    logic [127:0] read_data [$];

    wait_idle();
    tick(20);
    hold_return[k] = 1'b1;
    for (int i = 0; i < HELD_READS; i++)
      read_data.push_back(push_write(k, base + BUSY_WRITES + BANKS * i, 3, 4 + k, 0));
    wait_writes(k);
    push_message(k, COMMIT, 3, 4 + k, 0);
    for (int i = 0; i < HELD_READS; i++)
      ids.push_back(push_read(k, base + BUSY_WRITES + BANKS * i, 3, 4 + k, 0));
    wait_read_held(k, what);
    if (ret_valid[k] !== 1'b1)
      model.error($sformatf("write_rate, %s: cycle %0d, c%0d_rd_ waits with c%0d_ret_valid low", what, cycle, k, k));

    first = model.writes.size();
    offered = cycle + 1;
    for (int i = 0; i < BUSY_WRITES; i++) begin
      pairs.push_back(base + i);
      data.push_back(push_write(k, pairs[i], 0, 4 + k, 0));
    end
    wait_writes(k, 4 * BUSY_WRITES);
    expect_busy_rate(k, first, offered, what);

    hold_return[k] = 1'b0;
    wait_returned(ids, 100, what);
    foreach (ids[i])
      expect_data(ids[i], read_data[i], $sformatf("write_rate, %s, core %0d read %0d", what, k, i));
    rate_read_back(k, pairs, data, 0, 4 + k, 0);
  endtask

  // read channel full, head waiting
  task automatic wait_read_held(int k, string what);
    for (int i = 0; i < 100; i++) begin
      tick();
      if (rd_valid[k] && !rd_ready[k] && read_queue[k].size() == 0) begin
        tick(10);
        return;
      end
    end
    model.error($sformatf("write_rate, %s: cycle %0d, c%0d_rd_ is not held with a read waiting", what, cycle, k));
  endtask

  function automatic void expect_busy_rate(int k, int first, longint offered, string what);
    longint cycles = write_span(k, first, offered, what);
    int early = 0;

    foreach (model.writes[id])
      if (id >= first && model.writes[id].core == k && model.writes[id].cycle < offered + BUSY_WRITES)
        early++;
    if (rd_valid[k] !== 1'b1 || rd_ready[k] !== 1'b0)
      model.error($sformatf("write_rate, %s: cycle %0d, c%0d_rd_ no longer held after the writes", what, cycle, k));
    if (cycles != BUSY_WRITES)
      model.error($sformatf("write_rate, %s: c%0d_wr_ took %0d cycles for %0d writes with c%0d_wr_valid held high, and %0d of them transferred in the first %0d cycles; a waiting request holds only its own channel, and a core that holds valid high transfers once a cycle (Core ports)",
                            what, k, cycles, BUSY_WRITES, k, early, BUSY_WRITES));
  endfunction

  // cycles from the offer of core k's first write from write id first on
  // to the transfer of its last, or from the first transfer if offered is
  // negative; a write that never transfers fails in wait_writes
  function automatic longint write_span(int k, int first, longint offered, string what);
    longint start = -1;
    longint finish = -1;
    int count = 0;

    foreach (model.writes[id])
      if (id >= first && model.writes[id].core == k) begin
        if (start < 0)
          start = model.writes[id].cycle;
        finish = model.writes[id].cycle;
        count++;
      end
    if (offered < 0)
      offered = start;
    $display("write_rate: %s: core %0d, %0d writes in %0d cycles, cycles %0d to %0d", what, k, count,
             finish - offered + 1, offered, finish);
    return finish - offered + 1;
  endfunction

  function automatic void expect_rate(int k, longint cycles, string what);
    if (cycles != RATE_WRITES)
      model.error($sformatf("write_rate, %s: c%0d_wr_ took %0d cycles for %0d writes with c%0d_wr_valid held high, so c%0d_wr_ready was low in %0d of them; a core that holds valid high transfers once a cycle (Core ports)",
                            what, k, cycles, RATE_WRITES, k, k, cycles - RATE_WRITES));
  endfunction

  // the writer commits the row, and the cores take turns to read back every
  // step-th pair and the last
  task automatic rate_read_back(int k, int pairs [$], logic [127:0] data [$], int slot, int column, int row,
                                int step = 1);
    int ids [$];
    int picked [$];

    push_message(k, COMMIT, slot, column, row);
    foreach (pairs[i])
      if (i % step == 0 || i == pairs.size() - 1) begin
        ids.push_back(push_read(ids.size() % CORES, pairs[i], slot, column, row));
        picked.push_back(i);
      end
    wait_returned(ids, 8 * RATE_WRITES, "write_rate, pairs read back after their commit");
    foreach (ids[i])
      expect_data(ids[i], data[picked[i]], $sformatf("%s, core %0d pair %0d of slot %0d column %0d row %0d",
                                                    RULE_COMMIT, k, pairs[picked[i]], slot, column, row));
  endtask

  task automatic test_stall_rules();
    int base = SCRATCH;
    logic [127:0] row_data [4][$];
    logic [127:0] data [$];
    logic [127:0] ring [3][$];
    int ids [$];

    // a read waits until its row is committed
    configure_slot(1, 8, 0);
    configure_slot(3, 16, 0);
    for (int row = 0; row < 4; row++) begin
      int reader = row;
      int id;
      row_data[row] = write_row(0, 1, 2, row, base + row * 4, 4);
      wait_writes(0);
      tick(30);
      id = push_read(reader, base + row * 4 + row, 1, 2, row);
      ids = {id};
      expect_waiting(ids, 30, RULE_READ);
      push_message(0, COMMIT, 1, 2, row);
      expect_released_by(id, 0, "a commit releases a stalled read (Timing of the rules)");
      expect_data(id, row_data[row][row], RULE_READ);
    end
    wait_idle();

    // reads stalled two and three deep
    configure_slot(0, 16, 0);
    wait_messages(0);
    for (int k = 0; k < CORES; k++) begin
      int writer = (k + 1 + k / 2) % CORES;
      int pair = base + 160 + k * 8;
      logic [127:0] data [$];
      ids = {};
      for (int row = 0; row < 3; row++)
        ids.push_back(push_read(k, pair + row, 0, 4 + k, row));
      tick(10);
      for (int row = 0; row < 3; row++) begin
        data.push_back(push_write(writer, pair + row, 0, 4 + k, row));
        wait_writes(writer);
        tick(row == 1 ? 3 : 20);
        push_message(writer, COMMIT, 0, 4 + k, row);
        wait_messages(writer);
        if (row < 2)
          expect_waiting(ids[row + 1:2], 25, $sformatf("a read behind a passing read on core %0d", k));
      end
      wait_returned(ids, 40, "reads that waited in one channel");
      foreach (ids[i])
        expect_data(ids[i], data[i], RULE_READ);
    end
    wait_idle();

    // a commit counts only once the core's earlier writes of its row reach
    // the array
    for (int i = 0; i < 24; i++) begin
      void'(push_write(2, SCRATCH + 2048 + i * 4 + 1, 3, 7, 0));
      void'(push_write(3, SCRATCH + 3072 + i * 4 + 1, 3, 7, 0));
    end
    ids = read_row(1, 1, 3, 0, base + 64, 4);
    tick(4);
    data = write_row(0, 1, 3, 0, base + 64, 4);
    wait_writes(0);
    push_message(0, COMMIT, 1, 3, 0);
    wait_returned(ids, 200, RULE_COMMIT);
    foreach (ids[i])
      expect_data(ids[i], data[i], RULE_COMMIT);
    wait_idle();

    // a writer waits before reusing a ring row that readers have not released
    configure_slot(2, 2, 4'b0010);
    for (int row = 0; row < 2; row++) begin
      ring[row] = write_row(0, 2, 0, row, base + 128 + (row % 2) * 4, 4);
      wait_writes(0);
      push_message(0, COMMIT, 2, 0, row);
    end
    wait_messages(0);
    ids = read_row(1, 2, 0, 0, base + 128, 4);
    ids = {ids, read_row(1, 2, 0, 1, base + 132, 4)};
    wait_returned(ids, 100, "reads of committed ring rows");
    for (int i = 0; i < 4; i++) begin
      expect_data(ids[i], ring[0][i], RULE_READ);
      expect_data(ids[i + 4], ring[1][i], RULE_READ);
    end
    ring[2] = write_row(0, 2, 0, 2, base + 128, 4);
    tick(10);
    ids = read_row(0, 2, 0, 1, base + 132, 1);
    wait_returned(ids, 30, "a stalled write holds only its own channel");
    expect_data(ids[0], ring[1][0], "a stalled write holds only its own channel");
    tick(40);
    ids = read_row(1, 2, 0, 0, base + 128, 4);
    wait_returned(ids, 60, RULE_RING);
    foreach (ids[i])
      expect_data(ids[i], ring[0][i], RULE_RING);
    push_message(1, RELEASE, 2, 0, 0);
    wait_writes(0);
    push_message(0, COMMIT, 2, 0, 2);
    wait_messages(0);
    ids = read_row(1, 2, 0, 2, base + 128, 4);
    wait_returned(ids, 100, "reads of a reused ring row after its release");
    foreach (ids[i])
      expect_data(ids[i], ring[2][i], RULE_COMMIT);
    push_message(1, RELEASE, 2, 0, 2);

    // last release on every slot, column and reader
    // all four cores read, each in turn releases last, and the writer rotates
    // so that it is its own reader in one turn of four
    for (int slot = 0; slot < SLOTS; slot++) begin
      wait_idle();
      configure_slot(slot, 1, 4'b1111);
      wait_messages(0);
      for (int column = 0; column < COLUMNS; column++)
        for (int turn = 0; turn < CORES; turn++) begin
          int last = (column + turn) % CORES;
          int writer = (column + turn + slot) % CORES;
          int row = model.committed_count(slot, column);
          int pair = base + 256 + slot * COLUMNS + column;
          logic [127:0] first [$];
          logic [127:0] second [$];

          for (int k = 0; k < CORES; k++)
            if (row > model.released_count(slot, column, k))
              push_message(k, RELEASE, slot, column, row - 1);
          for (int k = 0; k < CORES; k++)
            wait_messages(k);
          first = write_row(writer, slot, column, row, pair, 1);
          wait_writes(writer);
          push_message(writer, COMMIT, slot, column, row);
          wait_messages(writer);
          ids = {};
          for (int k = 0; k < CORES; k++)
            ids.push_back(push_read(k, pair, slot, column, row));
          wait_returned(ids, 40, "reads of a committed ring row");
          foreach (ids[i])
            expect_data(ids[i], first[0], RULE_COMMIT);

          second = write_row(writer, slot, column, row + 1, pair, 1);
          for (int k = 0; k < CORES; k++)
            if (k != last)
              push_message(k, RELEASE, slot, column, row);
          tick(20);
          ids = read_row(last, slot, column, row, pair, 1);
          wait_returned(ids, 40, "a read of a ring row that its last reader holds");
          expect_data(ids[0], first[0], $sformatf("%s, slot %0d column %0d, core %0d writing and core %0d the last reader",
                                                  RULE_RING, slot, column, writer, last));
          push_message(last, RELEASE, slot, column, row);
          wait_writes(writer);
          push_message(writer, COMMIT, slot, column, row + 1);
          ids = read_row(last, slot, column, row + 1, pair, 1);
          wait_returned(ids, 60, "a read of a reused ring row");
          expect_data(ids[0], second[0], RULE_COMMIT);
        end
    end

    // a write waits for the released count of its own slot and column
    // each reader holds one row table entry low and has released row 254 or
    // 255 in every other entry, and every core writes the low entry in turn
    wait_idle();
    for (int slot = 0; slot < SLOTS; slot++)
      clear_slot(slot);
    wait_clear_gap();
    for (int reader = 0; reader < CORES; reader++)
      for (int slot = 0; slot < SLOTS; slot++)
        for (int column = 0; column < COLUMNS; column++)
          if (slot != reader || column != (3 * reader + 2) % COLUMNS)
            push_message(reader, RELEASE, slot, column, 254 + (slot + column) % 2);
    for (int slot = 0; slot < SLOTS; slot++)
      configure_slot(slot, 1, 1 << slot);
    for (int k = 0; k < CORES; k++)
      wait_messages(k);
    for (int reader = 0; reader < CORES; reader++)
      for (int writer = 0; writer < CORES; writer++) begin
        int slot = reader;
        int column = (3 * reader + 2) % COLUMNS;
        int row = model.committed_count(slot, column);
        int pair = base + 320 + reader * CORES + writer;
        logic [127:0] first [$];
        logic [127:0] second [$];

        first = write_row(writer, slot, column, row, pair, 1);
        wait_writes(writer);
        push_message(writer, COMMIT, slot, column, row);
        wait_messages(writer);
        second = write_row(writer, slot, column, row + 1, pair, 1);
        tick(20);
        ids = read_row(reader, slot, column, row, pair, 1);
        wait_returned(ids, 40, "a read of a ring row that its reader holds");
        expect_data(ids[0], first[0], $sformatf("%s, core %0d writing slot %0d column %0d, whose other columns core %0d has released",
                                                RULE_RING, writer, slot, column, reader));
        push_message(reader, RELEASE, slot, column, row);
        wait_writes(writer);
        push_message(writer, COMMIT, slot, column, row + 1);
        ids = read_row(reader, slot, column, row + 1, pair, 1);
        wait_returned(ids, 60, "a read of a reused ring row");
        expect_data(ids[0], second[0], RULE_COMMIT);
        push_message(reader, RELEASE, slot, column, row + 1);
        wait_idle();
      end
  endtask

  // released-count lookup of the write check
  // In each round every reader holds one column at a released count of 0,
  // where the other readers have released row 254, and every core writes the
  // held ring row from the skid entry that the round gives it. A count read
  // with any bit as 1 lets that write pass early. A reader holds the same
  // column in every fourth round, and each time the write comes from the
  // next skid entry, so the rounds cover every writer, reader, row table
  // entry and skid entry. In the first four rounds the counts 1, 2, 4 to 256
  // must then each let a write pass from every entry.
  localparam int SWEEP_ROUNDS = CORES * WRITE_ENTRIES;
  localparam int SWEEP_PAIRS = 2048;
  localparam int SWEEP_SCRATCH = 6144;
  localparam int SWEEP_COUNT_BITS = 9;

  longint sweep_first_write [CORES];
  int sweep_scratch [CORES];
  bit sweep_covered [CORES][CORES][SLOTS][COLUMNS][WRITE_ENTRIES];

  // the skid entry of the next write pushed for core k, counted from reset
  function automatic int sweep_entry(int k);
    return int'((writes_pushed[k] - sweep_first_write[k]) % longint'(WRITE_ENTRIES));
  endfunction

  // row 0 is below every ring depth, so this write never waits
  function automatic void sweep_filler(int k, int slot, int column);
    void'(push_write(k, SWEEP_SCRATCH + (sweep_scratch[k] % 512) * BANKS + k, slot, column, 0));
    sweep_scratch[k]++;
  endfunction

  task automatic test_ring_lookup();
    int depths [SLOTS] = '{1, 5, 64, 255};
    longint cleared [SLOTS] = '{default: -1};
    int step = 0;

    if (WRITE_ENTRIES != mfs_pkg::WRITE_ENTRIES)
      model.error($sformatf("the bench assumes %0d write skid entries and the design has %0d", WRITE_ENTRIES, mfs_pkg::WRITE_ENTRIES));
    for (int k = 0; k < CORES; k++) begin
      sweep_first_write[k] = writes_pushed[k];
      sweep_scratch[k] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++)
      configure_slot(slot, depths[slot], 4'b1111);
    wait_messages(0);

    for (int round = 0; round < SWEEP_ROUNDS; round++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        while (cleared[slot] >= 0 && cycle <= cleared[slot] + CLEAR_GAP)
          tick();
        for (int column = 0; column < COLUMNS; column++)
          for (int k = 0; k < CORES; k++)
            if (k != (column + round) % CORES)
              push_message(k, RELEASE, slot, column, 254);
        for (int k = 0; k < CORES; k++)
          wait_messages(k);

        for (int column = 0; column < COLUMNS; column++) begin
          sweep_held(slot, column, (column + round) % CORES, depths[slot], round, step);
          if (round < CORES)
            sweep_counts(slot, column, (column + round) % CORES, depths[slot]);
          if (model.errors > 0)
            return;
          step++;
        end

        wait_idle();
        clear_slot(slot);
        cleared[slot] = clear_cycle;
      end

    // coverage
    for (int writer = 0; writer < CORES; writer++) begin
      string line = "";
      for (int reader = 0; reader < CORES; reader++) begin
        line = {line, $sformatf(" reader %0d", reader)};
        for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
          int hits = 0;
          for (int slot = 0; slot < SLOTS; slot++)
            for (int column = 0; column < COLUMNS; column++)
              hits += sweep_covered[writer][reader][slot][column][entry];
          line = {line, $sformatf("%s%0d", entry == 0 ? " " : "/", hits)};
          if (hits != SLOTS * COLUMNS)
            model.error($sformatf("core %0d wrote from skid entry %0d against reader %0d in %0d of %0d row table entries",
                                  writer, entry, reader, hits, SLOTS * COLUMNS));
        end
      end
      $display("ring_lookup writer %0d, row table entries per skid entry:%s", writer, line);
    end
  endtask

  // row 0 of four pairs, one in each bank, and each core's write of row depth
  // into the pair of its own bank, held by the reader
  task automatic sweep_held(int slot, int column, int reader, int depth, int round, int step);
    int owner = (column + slot + round / 2) % CORES;
    int base = SWEEP_PAIRS + step * BANKS;
    int entry [CORES];
    logic [127:0] older [$];
    int ids [$];

    older = write_row(owner, slot, column, 0, base, BANKS);
    wait_writes(owner);
    push_message(owner, COMMIT, slot, column, 0);
    wait_messages(owner);
    for (int k = 0; k < CORES; k++) begin
      entry[k] = (round / CORES + column + k) % WRITE_ENTRIES;
      while (sweep_entry(k) != entry[k])
        sweep_filler(k, slot, column);
      sweep_covered[k][reader][slot][column][sweep_entry(k)] = 1;
      void'(push_write(k, base + k, slot, column, depth));
    end
    for (int k = 0; k < CORES; k++)
      wait_writes(k);

    // a write that passes is in its SRAM well within this wait
    tick(8);
    ids = read_row(reader, slot, column, 0, base, BANKS);
    wait_returned(ids, 60, "reads of a ring row that its reader holds");
    foreach (ids[k])
      expect_data(ids[k], older[k], $sformatf("%s, core %0d writing slot %0d column %0d row %0d from skid entry %0d, core %0d holding row 0 at released count 0",
                                              RULE_RING, k, slot, column, depth, entry[k], reader));
    push_message(reader, RELEASE, slot, column, 0);
    wait_messages(reader);
  endtask

  // Each core writes row depth once from every skid entry, and then as many
  // fillers, so the last filler is accepted only once every one of these
  // writes has passed. The count changes only after that.
  task automatic sweep_counts(int slot, int column, int reader, int depth);
    for (int count_bit = 0; count_bit < SWEEP_COUNT_BITS; count_bit++) begin
      push_message(reader, RELEASE, slot, column, (1 << count_bit) - 1);
      wait_messages(reader);
      for (int k = 0; k < CORES; k++) begin
        for (int i = 0; i < WRITE_ENTRIES; i++)
          void'(push_write(k, SWEEP_SCRATCH + (sweep_scratch[k] % 512) * BANKS + k, slot, column, depth));
        sweep_scratch[k]++;
        for (int i = 0; i < WRITE_ENTRIES; i++)
          sweep_filler(k, slot, column);
      end
      for (int i = 0; i < 40; i++) begin
        bit done = 1;
        for (int k = 0; k < CORES; k++)
          if (write_queue[k].size() > 0 || wr_valid[k])
            done = 0;
        if (done)
          break;
        tick();
      end
      for (int k = 0; k < CORES; k++)
        if (write_queue[k].size() > 0 || wr_valid[k])
          model.error($sformatf("cycle %0d: core %0d's write of slot %0d column %0d row %0d still waits 40 cycles after core %0d, the only reader short of row 254, raised its released count to %0d",
                                cycle, k, slot, column, depth, reader, 1 << count_bit));
    end
  endtask

  // a commit right after a write to a busy bank, then a write to an idle bank
  task automatic test_commit_order();
    configure_slot(0, 8, 0);
    configure_slot(1, 8, 0);
    configure_slot(2, 8, 0);
    configure_slot(3, 16, 0);
    for (int round = 0; round < CORES * BANKS; round++) begin
      int writer = round % CORES;
      int reader = (writer + 1) % CORES;
      int busy = (writer + 1 + round / CORES) % BANKS;
      int idle = (busy + 1) % BANKS;
      int slot = round < COLUMNS ? 0 : 2;
      int column = round % COLUMNS;
      int pair = SCRATCH + round * 64 + busy;
      int ids [$];
      logic [127:0] fresh;
      void'(push_write(writer, pair, 3, 7, round));
      wait_idle();
      tick(20);
      for (int i = 0; i < 24; i++)
        for (int f = 2; f < CORES; f++) begin
          int flooder = (writer + f) % CORES;
          void'(push_write(flooder, SCRATCH + 2048 + flooder * 256 + i * 4 + busy, 3, 6, 0));
        end
      tick(4);
      // two queues of the writer's own writes ahead of the committed one
      for (int i = 0; i < 2 * QUEUE_DEPTH; i++)
        void'(push_write(writer, SCRATCH + 1024 + round * 64 + i * 4 + busy, 3, 5, 0));
      fresh = push_write(writer, pair, slot, column, 0);
      wait_writes(writer);
      push_message(writer, COMMIT, slot, column, 0);
      void'(push_write(writer, SCRATCH + round * 64 + 8 + idle, slot, column, 1));
      ids.push_back(push_read(reader, pair, slot, column, 0));
      wait_returned(ids, 200, RULE_COMMIT);
      expect_data(ids[0], fresh, RULE_COMMIT);
      wait_idle();
    end

    // commit queue behind writes to every bank
    for (int k = 0; k < CORES; k++) begin
      logic [127:0] data [$];
      int ids [$];
      wait_idle();
      for (int i = 0; i < 16; i++)
        for (int f = 1; f < CORES; f++)
          void'(push_write((k + f) % CORES, SCRATCH + 2048 + ((k + f) % CORES) * 256 + i, 3, 6, 0));
      tick(6);
      for (int row = 0; row < 4; row++) begin
        for (int bank = 0; bank < BANKS; bank++)
          data.push_back(push_write(k, SCRATCH + 3072 + k * 64 + row * 8 + (bank + row) % BANKS, 1, 4 + k, row));
        wait_writes(k);
        push_message(k, COMMIT, 1, 4 + k, row);
      end
      for (int row = 0; row < 4; row++)
        for (int bank = 0; bank < BANKS; bank++)
          ids.push_back(push_read((k + 1 + bank % 3) % CORES, SCRATCH + 3072 + k * 64 + row * 8 + (bank + row) % BANKS,
                                  1, 4 + k, row));
      wait_returned(ids, 300, "reads of rows whose commits queued behind writes to every bank");
      foreach (ids[i])
        expect_data(ids[i], data[i], RULE_COMMIT);
    end

    // one bank flooded by every core
    // returns are taken slowly so that return credits run out as well
    wait_idle();
    for (int bank = 0; bank < BANKS; bank++) begin
      int hot = SCRATCH + 3072 + bank;
      logic [127:0] data [CORES][$];
      int ids [$];
      for (int k = 0; k < CORES; k++)
        for (int i = 0; i < 24; i++)
          data[k].push_back(push_write(k, hot + k * 256 + i * 4, 1, k, bank));
      for (int k = 0; k < CORES; k++) begin
        wait_writes(k, 400);
        push_message(k, COMMIT, 1, k, bank);
      end
      for (int k = 0; k < CORES; k++) begin
        wait_messages(k);
        return_ready_percent[k] = 30;
      end
      for (int k = 0; k < CORES; k++)
        for (int i = 0; i < 24; i++)
          ids.push_back(push_read(k, hot + ((k + 1) % CORES) * 256 + i * 4, 1, (k + 1) % CORES, bank));
      wait_returned(ids, 800, "reads that every core sends to one bank");
      foreach (ids[i])
        expect_data(ids[i], data[(i / 24 + 1) % CORES][i % 24], $sformatf("reads that every core sends to bank %0d", bank));
      for (int k = 0; k < CORES; k++)
        return_ready_percent[k] = 100;
      wait_idle();
    end

    commit_while_streaming();
  endtask

  // a commit behind zero to three waiting commits, whose write is queued at
  // a busy bank behind two reads of its own core, while the core goes on
  // writing to that bank. The commit waits only for the writes sent before
  // it, so the read that waits for it has to return while the writes go on.
  localparam int STREAM_WINDOW = 200;

  task automatic commit_while_streaming();
    int serial = 0;
    int streamed = 0;
    longint worst = 0;

    void'(write_row(0, 3, 4, 0, 0, BANKS));
    wait_writes(0);
    push_message(0, COMMIT, 3, 4, 0);
    wait_idle();

    for (int k = 0; k < CORES; k++)
      for (int waiting = 0; waiting < 4; waiting++)
        for (int bank = 0; bank < BANKS; bank++)
          for (int turn = 1; turn < CORES; turn++) begin
            int reader = (k + turn) % CORES;
            int held = model.committed_count(3, k);
            int row = model.committed_count(1, k);
            int pair = 64 + serial * BANKS + bank;
            int ids [$];
            logic [127:0] data [$];
            longint accepted;
            longint writes_before;

            // commits above the committed count wait in the queue
            for (int i = 0; i < waiting; i++)
              push_message(k, COMMIT, 3, k, held + 1 + i);
            wait_messages(k);

            // the two cores other than the writer and the reader load the bank
            for (int step = 1; step < CORES; step++) begin
              int flooder = (k + step) % CORES;
              if (flooder != reader)
                for (int i = 0; i < 16; i++)
                  void'(push_write(flooder, 2048 + flooder * 256 + i * BANKS + bank, 3, 6, 0));
            end
            tick(4);

            // two writes of another row and two reads of the writer reach the
            // bank ahead of its write. The commit is offered with the write, so
            // that it waits for that write as soon as it leaves the port.
            for (int i = 0; i < 2; i++) begin
              void'(push_write(k, 3072 + (streamed * BANKS) % 1024 + bank, 3, 6, 0));
              streamed++;
            end
            wait_writes(k);
            for (int i = 0; i < 2; i++)
              void'(push_read(k, bank, 3, 4, 0));
            ids.push_back(push_read(reader, pair, 1, k, row));
            wait_reads_accepted(k);
            data = write_row(k, 1, k, row, pair, 1);
            push_message(k, COMMIT, 1, k, row);
            wait_writes(k);
            wait_messages(k);
            accepted = message_cycle[k];
            if (accepted < model.writes[model.write_of_data[data[0]]].cycle)
              model.error($sformatf("cycle %0d: core %0d commit accepted before its write", cycle, k));
            writes_before = writes_accepted[k];

            // the writer streams to the same bank until the read returns
            for (int i = 0; i < STREAM_WINDOW && !model.returned(ids[0]); i++) begin
              while (write_queue[k].size() < 2) begin
                void'(push_write(k, 3072 + (streamed * BANKS) % 1024 + bank, 3, 6, 0));
                streamed++;
              end
              tick();
            end
            if (!model.returned(ids[0]))
              model.error($sformatf("cycle %0d: core %0d commit of slot 1 column %0d row %0d behind %0d waiting commits, accepted in cycle %0d: the read that waits for it has not returned while the core wrote %0d more pairs to bank %0d",
                                    cycle, k, k, row, waiting, accepted, writes_accepted[k] - writes_before, bank));
            else if (model.return_cycle(ids[0]) - accepted > worst)
              worst = model.return_cycle(ids[0]) - accepted;
            expect_data(ids[0], data[0], $sformatf("%s, core %0d behind %0d waiting commits, bank %0d", RULE_COMMIT,
                                                   k, waiting, bank));
            wait_writes(k);

            // another core commits the row below the waiting commits
            if (waiting > 0) begin
              ids = {};
              push_message(reader, COMMIT, 3, k, held);
              ids.push_back(push_read(reader, bank, 3, k, held + waiting));
              wait_returned(ids, 40, "commits that waited above the committed count");
            end
            wait_idle();
            serial++;
          end
    $display("commit_order: a read waiting for a commit behind streaming writes returned at most %0d cycles after the commit",
             worst);
  endtask

  // each core in turn holds ret_ready low while the others keep their rate
  task automatic test_return_hold();
    longint normal [CORES];
    longint held [CORES];
    longint count [CORES];
    longint writes_before;
    longint messages_before;
    int window = 200;

    prepare_regions();
    start_streams();
    tick(100);
    for (int k = 0; k < CORES; k++)
      count[k] = accesses(k);
    tick(window);
    for (int k = 0; k < CORES; k++)
      normal[k] = accesses(k) - count[k];

    for (int holder = 0; holder < CORES; holder++) begin
      int ids [$];
      int last_row;

      hold_return[holder] = 1'b1;
      tick(60);
      for (int k = 0; k < CORES; k++)
        count[k] = accesses(k);
      writes_before = writes_accepted[holder];
      messages_before = messages_accepted[holder];
      tick(window);
      for (int k = 0; k < CORES; k++) begin
        held[k] = accesses(k) - count[k];
        $display("return_hold: core %0d accepted %0d accesses in %0d cycles before the holds and %0d while core %0d held",
                 k, normal[k], window, held[k], holder);
      end
      for (int k = 0; k < CORES; k++)
        if (k != holder && held[k] * 10 < normal[k] * 9)
          model.error($sformatf("core %0d fell from %0d to %0d accesses in %0d cycles while core %0d held c%0d_ret_ready low",
                                k, normal[k], held[k], window, holder, holder));
      if (writes_accepted[holder] - writes_before < 30 || messages_accepted[holder] - messages_before < 2)
        model.error($sformatf("core %0d wrote %0d pairs and sent %0d messages in %0d cycles with its ret_ready low",
                              holder, writes_accepted[holder] - writes_before,
                              messages_accepted[holder] - messages_before, window));

      // other cores read rows that the holder committed during its hold
      last_row = stream_writes[holder] / ROW_PAIRS - 3;
      for (int k = 0; k < CORES; k++)
        if (k != holder)
          for (int i = 0; i < 2; i++)
            ids.push_back(push_read(k, stream_write_addr(holder, last_row * ROW_PAIRS + i * 5), holder, 0,
                                    last_row));
      wait_returned(ids, 150, "reads of rows that a core committed while holding its ret_ready low");
      if (model.outstanding_reads(holder) == 0)
        model.error($sformatf("core %0d has no read outstanding at the end of its hold", holder));
      hold_return[holder] = 1'b0;
      tick(100);
    end
    stop_streams();
    wait_idle(2000);
  endtask

  // the return arbiter of each core takes its banks round-robin, from the
  // bank after the one whose return entered the output register last
  task automatic test_return_order();
    int base = SCRATCH + 512;

    configure_slot(0, RING_ROWS, 0);
    void'(write_row(1, 0, 6, 0, base, BANKS));
    wait_writes(1);
    push_message(1, COMMIT, 0, 6, 0);
    wait_idle();

    for (int k = 0; k < CORES; k++)
      for (int turn = 0; turn < BANKS; turn++) begin
        int served = (k + turn) % BANKS;
        int before_stall = 2 + turn;
        int stall = 3 + (k + turn) % 3;
        int ids [BANKS][$];
        int order [$];
        int bank_of_read [int];
        int by_cycle [$];
        string seen = "";
        string expected = "";

        // one return of the served bank waits in the output register
        hold_return[k] = 1'b1;
        order = read_row(k, 0, 6, 0, base + served, 1);
        bank_of_read[order[0]] = served;
        wait_reads_accepted(k);
        tick(15);
        if (ret_valid[k] !== 1'b1)
          model.error($sformatf("cycle %0d: c%0d_ret_valid is not high 15 cycles after a read with ret_ready low",
                                cycle, k));

        // every return entry of the core filled, banks sent in descending order
        for (int pass = 0; pass < RETURN_CREDITS; pass++)
          for (int i = 0; i < BANKS; i++) begin
            int bank = (served - i + BANKS) % BANKS;
            ids[bank].push_back(push_read(k, base + bank, 0, 6, 0));
            bank_of_read[ids[bank][pass]] = bank;
          end

        // the wait differs by turn, so that a pointer that moves while the
        // output is stalled would stop on a different bank in each turn
        wait_reads_accepted(k);
        tick(30 + 2 * turn);

        // drain, with ret_ready low for a few cycles in the middle
        hold_return[k] = 1'b0;
        tick(before_stall);
        hold_return[k] = 1'b1;
        tick(stall);
        hold_return[k] = 1'b0;

        for (int n = 1; n <= RETURN_CREDITS * BANKS; n++)
          order.push_back(ids[(served + n) % BANKS][(n - 1) / BANKS]);
        wait_returned(order, 60, "reads held in the return entries");
        foreach (order[i])
          if (!model.returned(order[i]))
            return;

        by_cycle = order;
        by_cycle.sort() with (model.return_cycle(item));
        foreach (order[i]) begin
          expected = {expected, $sformatf(" %0d", bank_of_read[order[i]])};
          seen = {seen, $sformatf(" %0d", bank_of_read[by_cycle[i]])};
        end
        $display("return_order: core %0d, bank %0d served last, returns from banks%s", k, served, seen);
        if (seen != expected)
          model.error($sformatf("core %0d, bank %0d served last, ret_ready low for %0d cycles after %0d returns: returns came from banks%s, expected%s",
                                k, served, stall, before_stall, seen, expected));

        if (model.return_cycle(by_cycle[$]) - model.return_cycle(by_cycle[0]) + 1 != order.size() + stall)
          model.error($sformatf("core %0d: %0d held returns took cycles %0d to %0d with ret_ready low for %0d, not one a cycle",
                                k, order.size(), model.return_cycle(by_cycle[0]), model.return_cycle(by_cycle[$]),
                                stall));
        tick(5);
      end
  endtask

  task automatic wait_idle_core(int k, int limit = 400);
    for (int i = 0; i < limit; i++) begin
      if (channels_empty(k) && model.outstanding_reads(k) == 0)
        return;
      tick();
    end
    model.error($sformatf("cycle %0d: core %0d not idle after %0d cycles", cycle, k, limit));
  endtask

  // a commit and a clear of one slot back to back
  task automatic test_commit_clear();
    int base = SCRATCH + 256;
    int ids [$];
    logic [127:0] old [$];
    logic [127:0] fresh [$];
    logic [127:0] next [$];
    logic [127:0] data [$];

    configure_slot(2, 4, 0);
    configure_slot(3, 16, 0);
    for (int i = 0; i < 24; i++) begin
      void'(push_write(2, SCRATCH + 2048 + i * 4 + 1, 3, 7, 0));
      void'(push_write(3, SCRATCH + 3072 + i * 4 + 1, 3, 7, 0));
    end
    tick(4);
    for (int i = 0; i < 3; i++)
      void'(push_write(0, SCRATCH + 1024 + i * 4 + 1, 3, 5, 0));
    void'(write_row(0, 2, 0, 0, base + 1, 1));
    wait_writes(0);
    push_message(0, COMMIT, 2, 0, 0);
    clear_slot(2);
    wait_clear_gap();
    ids.push_back(push_read(1, base + 1, 2, 0, 0));
    expect_waiting(ids, 60, "after a clear every count of the slot is zero");
    fresh = write_row(0, 2, 0, 0, base + 1, 1);
    wait_writes(0);
    tick(30);
    push_message(0, COMMIT, 2, 0, 0);
    expect_released_by(ids[0], 0, "a read of a cleared slot passes after its row is committed again");
    expect_data(ids[0], fresh[0], RULE_COMMIT);
    wait_idle();

    // released counts are zero after a clear
    configure_slot(2, 1, 4'b0010);
    old = write_row(0, 2, 1, 0, base + 16, 4);
    wait_writes(0);
    push_message(0, COMMIT, 2, 1, 0);
    ids = read_row(1, 2, 1, 0, base + 16, 4);
    wait_returned(ids, 100, "reads of a committed row");
    foreach (ids[i])
      expect_data(ids[i], old[i], RULE_COMMIT);
    push_message(1, RELEASE, 2, 1, 0);
    wait_idle();
    clear_slot(2);
    wait_idle();
    wait_clear_gap();
    fresh = write_row(0, 2, 1, 0, base + 16, 4);
    wait_writes(0);
    push_message(0, COMMIT, 2, 1, 0);
    wait_messages(0);
    next = write_row(0, 2, 1, 1, base + 16, 4);
    tick(40);
    ids = read_row(1, 2, 1, 0, base + 16, 4);
    wait_returned(ids, 100, RULE_RING);
    foreach (ids[i])
      expect_data(ids[i], fresh[i], {RULE_RING, ", after a clear"});
    push_message(1, RELEASE, 2, 1, 0);
    wait_writes(0);
    push_message(0, COMMIT, 2, 1, 1);
    ids = read_row(1, 2, 1, 1, base + 16, 4);
    wait_returned(ids, 100, "reads of a reused ring row");
    foreach (ids[i])
      expect_data(ids[i], next[i], RULE_COMMIT);
    push_message(1, RELEASE, 2, 1, 1);
    wait_idle();

    // a commit above the committed count waits alone, and a clear voids it
    configure_slot(1, 8, 0);
    push_message(0, COMMIT, 2, 3, 5);
    data = write_row(0, 1, 4, 0, base + 32, 1);
    wait_writes(0);
    push_message(0, COMMIT, 1, 4, 0);
    ids = {};
    ids.push_back(push_read(1, base + 32, 1, 4, 0));
    wait_returned(ids, 30, "the later commits of a core go on while a commit above the committed count waits");
    expect_data(ids[0], data[0], RULE_COMMIT);
    clear_slot(2);
    wait_clear_gap();
    for (int row = 0; row < 5; row++)
      push_message(1, COMMIT, 2, 3, row);
    wait_messages(1);
    ids = {};
    ids.push_back(push_read(2, base + 32, 2, 3, 5));
    expect_waiting(ids, 30, "a clear voids a waiting commit of its slot");
    push_message(0, COMMIT, 2, 3, 5);
    wait_returned(ids, 30, "a commit sent again after a clear");
    expect_data(ids[0], data[0], "a read of a pair that no write of its row changed");
    wait_idle();

    // void commits in every queue place
    wait_clear_gap();
    configure_slot(0, 8, 0);
    configure_slot(2, 8, 0);
    configure_slot(3, 8, 0);
    for (int round = 0; round < CORES * 3; round++) begin
      int k = round / 3;
      int helper = (k + 1) % CORES;
      int slot = round % 3 == 2 ? 0 : 2 + round % 3;
      int last = k == 0 ? 6 : 7;
      logic [127:0] voided [$];
      logic [127:0] later [$];

      // commits of row 1 wait for row 0, and core 0 keeps a place free in its
      // queue for the clear
      for (int column = 4; column < last; column++)
        voided.push_back(push_write(k, base + 64 + round * 4 + column - 4, slot, column, 0));
      wait_writes(k);
      push_message(k, COMMIT, 1, 6, 2 * round + 1);
      for (int column = 4; column < last; column++)
        push_message(k, COMMIT, slot, column, 1);
      wait_messages(k);
      tick(4);
      clear_slot(slot);
      void'(write_row(helper, 1, 6, 2 * round, base + 112 + round, 1));
      wait_writes(helper);
      push_message(helper, COMMIT, 1, 6, 2 * round);
      later = write_row(k, 1, 5, round, base + 48 + round, 1);
      wait_writes(k);
      push_message(k, COMMIT, 1, 5, round);
      ids = {};
      ids.push_back(push_read(helper, base + 48 + round, 1, 5, round));
      wait_returned(ids, 40, "commits after void commits go on");
      expect_data(ids[0], later[0], RULE_COMMIT);

      wait_clear_gap();
      for (int column = 4; column < last; column++)
        push_message(k, COMMIT, slot, column, 0);
      ids = {};
      for (int column = 4; column < last; column++)
        ids.push_back(push_read((k + column - 3) % CORES, base + 64 + round * 4 + column - 4, slot, column, 1));
      expect_waiting(ids, 30, $sformatf("a clear of slot %0d voids its queued commits on core %0d", slot, k));
      for (int column = 4; column < last; column++)
        push_message(k, COMMIT, slot, column, 1);
      wait_returned(ids, 40, "commits of a cleared slot sent again");
      foreach (ids[i])
        expect_data(ids[i], voided[i], RULE_COMMIT);
      wait_idle();
    end

    // messages accepted with a clear or just before it
    for (int round = 0; round < 3; round++) begin
      int slot = round == 2 ? 0 : 2 + round;
      int committer = 1 + round;
      int releaser = 1 + (round + 1) % 3;
      int pair = base + 128 + round * 8;
      logic [127:0] first [$];
      logic [127:0] mine [$];
      logic [127:0] second [$];
      logic [127:0] third [$];

      clear_slot(slot);
      wait_idle();
      wait_clear_gap();
      configure_slot(slot, 1, 1 << releaser);
      first = write_row(0, slot, 0, 0, pair, 1);
      mine = write_row(committer, slot, 1, 0, pair + 1, 1);
      wait_writes(0);
      wait_writes(committer);
      push_message(0, COMMIT, slot, 0, 0);
      ids = {};
      ids.push_back(push_read(releaser, pair, slot, 0, 0));
      wait_returned(ids, 40, "a read of a committed row");
      expect_data(ids[0], first[0], RULE_COMMIT);
      wait_idle();
      tick(CLEAR_QUIET);

      if (round == 1) begin
        push_message(committer, COMMIT, slot, 1, 0);
        push_message(releaser, RELEASE, slot, 0, 0);
        wait_messages(committer);
        wait_messages(releaser);
        clear_slot(slot);
      end
      else begin
        push_message(0, CONFIGURE, slot, REG_CLEAR, 0);
        push_message(committer, COMMIT, slot, 1, 0);
        push_message(releaser, RELEASE, slot, 0, 0);
        wait_messages(0);
        wait_messages(committer);
        wait_messages(releaser);
        clear_cycle = message_cycle[0];
        if (message_cycle[committer] != clear_cycle || message_cycle[releaser] != clear_cycle)
          model.error($sformatf("messages offered together on idle channels were accepted in cycles %0d, %0d and %0d",
                                clear_cycle, message_cycle[committer], message_cycle[releaser]));
      end

      wait_clear_gap();
      ids = {};
      ids.push_back(push_read(0, pair + 1, slot, 1, 0));
      expect_waiting(ids, 30, $sformatf("a clear voids a commit of its slot accepted with it on core %0d", committer));
      push_message(committer, COMMIT, slot, 1, 0);
      wait_returned(ids, 40, "a commit sent again after a clear");
      expect_data(ids[0], mine[0], RULE_COMMIT);

      second = write_row(0, slot, 0, 0, pair, 1);
      wait_writes(0);
      push_message(0, COMMIT, slot, 0, 0);
      ids = {};
      ids.push_back(push_read(releaser, pair, slot, 0, 0));
      wait_returned(ids, 40, "a read of a committed row");
      expect_data(ids[0], second[0], RULE_COMMIT);
      third = write_row(0, slot, 0, 1, pair, 1);
      tick(30);
      ids = {};
      ids.push_back(push_read(releaser, pair, slot, 0, 0));
      wait_returned(ids, 40, "a read of a ring row that its reader holds");
      expect_data(ids[0], second[0], $sformatf("a clear voids a release of its slot accepted with it on core %0d", releaser));
      push_message(releaser, RELEASE, slot, 0, 0);
      wait_writes(0);
      push_message(0, COMMIT, slot, 0, 1);
      ids = {};
      ids.push_back(push_read(releaser, pair, slot, 0, 1));
      wait_returned(ids, 60, "a read of a reused ring row");
      expect_data(ids[0], third[0], RULE_COMMIT);
      push_message(releaser, RELEASE, slot, 0, 1);
      wait_idle();
    end

    // a void commit that waited alone never counts
    for (int round = 0; round < CORES * 3; round++) begin
      int k = round / 3;
      int helper = (k + 1) % CORES;
      int slot = round % 3 == 2 ? 0 : 2 + round % 3;
      int row;
      logic [127:0] later [$];

      wait_clear_gap();
      row = model.committed_count(slot, 7) + 1;
      push_message(k, COMMIT, slot, 7, row);
      push_message(k, COMMIT, slot, 6, 0);
      later = write_row(k, 1, 4, round + 1, base + 160 + round, 1);
      wait_writes(k);
      push_message(k, COMMIT, 1, 4, round + 1);
      wait_messages(k);
      ids = {};
      ids.push_back(push_read(helper, base + 160 + round, 1, 4, round + 1));
      wait_returned(ids, 30, "the later commits of a core go on while a commit above the committed count waits");
      expect_data(ids[0], later[0], RULE_COMMIT);
      clear_slot(slot);

      wait_clear_gap();
      for (int below = 0; below < row; below++)
        push_message(helper, COMMIT, slot, 7, below);
      wait_messages(helper);
      ids = {};
      ids.push_back(push_read(helper, base + 160 + round, slot, 7, row));
      expect_waiting(ids, 20, $sformatf("a clear of slot %0d voids the waiting commit of core %0d", slot, k));
      push_message(k, COMMIT, slot, 7, row);
      wait_returned(ids, 40, "a commit sent again after a clear");
      expect_data(ids[0], later[0], "a read of a pair that no write of its row changed");
      wait_idle();
    end
  endtask

  // two cores write tiles of one column and commit out of order
  task automatic test_shared_column();
    int base = SCRATCH + 512;
    logic [127:0] rows [6][$];
    logic [127:0] other [$];

    configure_slot(1, 8, 0);
    for (int row = 0; row < 2; row++) begin
      rows[row] = write_row(0, 1, 5, row, base + row * 4, 4);
      wait_writes(0);
      push_message(0, COMMIT, 1, 5, row);
    end
    wait_idle();

    for (int round = 0; round < 2; round++) begin
      int low = 2 + round * 2;
      int first = round;
      int second = 1 - round;
      int ids [$];
      rows[low] = write_row(first, 1, 5, low, base + low * 4, 4);
      rows[low + 1] = write_row(second, 1, 5, low + 1, base + (low + 1) * 4, 4);
      wait_writes(first);
      wait_writes(second);
      push_message(second, COMMIT, 1, 5, low + 1);
      other = write_row(second, 1, 6, round, base + 64 + round, 1);
      wait_writes(second);
      push_message(second, COMMIT, 1, 6, round);
      wait_messages(second);
      tick(4);
      ids.push_back(push_read(2, base + low * 4 + 1, 1, 5, low));
      ids.push_back(push_read(3, base + (low + 1) * 4 + 2, 1, 5, low + 1));
      ids.push_back(push_read(first, base + 64 + round, 1, 6, round));
      wait_returned({ids[2]}, 30, "the later commits of a core go on while a commit above the committed count waits");
      expect_waiting({ids[0]}, 40, RULE_READ);
      expect_waiting({ids[1]}, 1, "a commit above the committed count waits for the rows below it");
      push_message(first, COMMIT, 1, 5, low);
      expect_released_by(ids[0], first, "a commit releases a stalled read (Timing of the rules)");
      wait_returned(ids, 40, "reads behind an out-of-order commit");
      expect_data(ids[0], rows[low][1], RULE_COMMIT);
      expect_data(ids[1], rows[low + 1][2], RULE_COMMIT);
      expect_data(ids[2], other[0], RULE_COMMIT);
      wait_idle();
    end

    // commit queue of four commits that wait for a row below them
    wait_idle();
    for (int k = 0; k < CORES; k++) begin
      int helper = (k + 1) % CORES;
      int pair = base + 128 + k * 8;
      int first_row = 6 * k;
      logic [127:0] data [$];
      int ids [$];
      longint accepted_before;

      for (int row = 1; row < 6; row++)
        data.push_back(push_write(k, pair + row - 1, 1, 7, first_row + row));
      wait_writes(k);
      accepted_before = messages_accepted[k];
      for (int row = 1; row < 4; row++)
        push_message(k, COMMIT, 1, 7, first_row + row);
      for (int row = 1; row < 6; row++)
        ids.push_back(push_read(helper, pair + row - 1, 1, 7, first_row + row));

      // the fourth commit comes after a pause, the fifth right behind it
      tick(8);
      for (int row = 4; row < 6; row++)
        push_message(k, COMMIT, 1, 7, first_row + row);
      tick(8);
      if (messages_accepted[k] - accepted_before != 4)
        model.error($sformatf("cycle %0d: core %0d accepted %0d commits that wait; its commit queue holds four",
                              cycle, k, messages_accepted[k] - accepted_before));
      expect_waiting(ids, 30, "commits above the committed count");
      if (messages_accepted[k] - accepted_before != 4)
        model.error($sformatf("cycle %0d: core %0d accepted %0d messages while four commits waited; four fit in its commit queue",
                              cycle, k, messages_accepted[k] - accepted_before));

      void'(write_row(helper, 1, 7, first_row, base + 160 + k * 8, 1));
      wait_writes(helper);
      push_message(helper, COMMIT, 1, 7, first_row);
      wait_messages(k, 30);
      wait_returned(ids, 60, "commits of a full commit queue");
      foreach (ids[i])
        expect_data(ids[i], data[i], RULE_COMMIT);
      wait_idle();
    end

    // another core's commit completes while commits of a core wait
    // core a queues a commit that waits on core c in another column, then
    // commits of the shared column, and core c commits at offsets around the
    // cycle in which the first commit of core a completes. Timing is compared
    // between core pairs, since the specification treats every core alike.
    configure_slot(2, 8, 0);
    wait_idle();
    for (int variant = 0; variant < 2; variant++) begin
      int row = 0;
      int other_row = 0;
      int shared = 2 * variant;
      string timing [6];
      for (int offset = -2; offset < 4; offset++)
        for (int a = 0; a < CORES; a++)
          for (int step = 1; step < CORES; step++) begin
            int c = (a + step) % CORES;
            int reader = (a + 1) % CORES;
            int pair = base + 256 + row;
            logic [127:0] below [$];
            logic [127:0] above [$];
            int ids [$];
            string seen;
            int top = variant == 0 ? row + 2 : row + 1;

            below = write_row(c, 2, shared, row, pair, 1);
            above = write_row(a, 2, shared, top, pair + 1, 1);
            wait_writes(a);
            wait_writes(c);
            push_message(a, COMMIT, 2, shared + 1, other_row + 1);
            if (variant == 1)
              push_message(a, COMMIT, 2, shared, row);
            push_message(a, COMMIT, 2, shared, top);
            wait_messages(a, 30);
            tick(12);
            if (offset < 0) begin
              push_message(c, COMMIT, 2, shared, row);
              tick(-offset);
              push_message(c, COMMIT, 2, shared + 1, other_row);
            end
            else begin
              push_message(c, COMMIT, 2, shared + 1, other_row);
              tick(offset);
              push_message(c, COMMIT, 2, shared, row);
            end
            if (variant == 0) begin
              wait_messages(c, 30);
              tick(4);
              push_message(c, COMMIT, 2, shared, row + 1);
            end
            ids.push_back(push_read(reader, pair + 1, 2, shared, top));
            ids.push_back(push_read(reader, pair, 2, shared, row));
            wait_messages(c, 30);
            wait_returned(ids, 40, $sformatf("a commit of core %0d completes while commits of core %0d wait",
                                             c, a));
            expect_data(ids[0], above[0], RULE_COMMIT);
            expect_data(ids[1], below[0], RULE_COMMIT);
            seen = $sformatf("%0d", model.return_cycle(ids[0]) - message_cycle[c]);
            if (a == 0 && step == 1)
              timing[offset + 2] = seen;
            else if (model.returned(ids[0]) && seen != timing[offset + 2])
              model.error($sformatf("cores %0d and %0d: read of the upper row returned %s cycles after the last commit of core %0d, for cores 0 and 1 after %s",
                                    a, c, seen, c, timing[offset + 2]));
            row = top + 1;
            other_row += 2;
          end
    end

    // four waiting commits of each core at committed counts 85 and 170,
    // whose bits are set and clear in turn
    // core k commits in column k of slot 3, and the next core raises the
    // count for it and commits the row below
    wait_idle();
    for (int pass = 0; pass < 2; pass++) begin
      int count = pass == 0 ? 8'h55 : 8'haa;

      for (int k = 0; k < CORES; k++)
        for (int row = model.committed_count(3, k); row < count; row++)
          push_message((k + 1) % CORES, COMMIT, 3, k, row);
      wait_idle();

      for (int k = 0; k < CORES; k++) begin
        int helper = (k + 1) % CORES;
        int pair = base + 1024 + pass * 32 + k * 8;
        logic [127:0] data [$];
        int ids [$];
        longint accepted_before;

        for (int row = count + 1; row <= count + 4; row++)
          data.push_back(push_write(k, pair + row - count, 3, k, row));
        wait_writes(k);
        accepted_before = messages_accepted[k];
        for (int row = count + 1; row <= count + 4; row++)
          push_message(k, COMMIT, 3, k, row);
        for (int row = count + 1; row <= count + 4; row++)
          ids.push_back(push_read((k + 2) % CORES, pair + row - count, 3, k, row));
        tick(12);
        if (messages_accepted[k] - accepted_before != 4)
          model.error($sformatf("cycle %0d: core %0d accepted %0d of four commits above committed count %0d",
                                cycle, k, messages_accepted[k] - accepted_before, count));
        expect_waiting(ids, 4, $sformatf("commits above committed count %0d", count));
        push_message(helper, COMMIT, 3, k, count);
        wait_returned(ids, 60, $sformatf("four commits of core %0d that waited at committed count %0d", k, count));
        foreach (ids[i])
          expect_data(ids[i], data[i], RULE_COMMIT);
        wait_idle();
      end
    end
  endtask

  // a write stalled on the ring rule, a commit behind it, then a clear
  task automatic test_clear_stalled();
    int base = SCRATCH + 768;
    logic [127:0] row0 [$];
    logic [127:0] other [$];
    logic [127:0] later [$];
    int ids [$];
    int cleared [$];

    configure_slot(3, 1, 4'b0100);
    configure_slot(0, 8, 0);
    row0 = write_row(0, 3, 0, 0, base, 4);
    other = write_row(0, 0, 1, 0, base + 16, 1);
    wait_writes(0);
    push_message(0, COMMIT, 3, 0, 0);
    ids = read_row(2, 3, 0, 0, base, 4);
    wait_returned(ids, 100, "reads of a committed row");
    foreach (ids[i])
      expect_data(ids[i], row0[i], RULE_COMMIT);
    wait_idle();

    void'(write_row(0, 3, 0, 1, base, 1));
    wait_writes(0);
    push_message(0, COMMIT, 3, 0, 1);
    push_message(0, COMMIT, 0, 1, 0);
    wait_messages(0);
    ids = {};
    ids.push_back(push_read(1, base + 16, 0, 1, 0));
    wait_returned(ids, 30, "a commit of another slot does not wait for a write stalled on the ring rule");
    expect_data(ids[0], other[0], RULE_COMMIT);
    cleared.push_back(push_read(1, base, 3, 0, 1));
    cleared.push_back(push_read(3, base + 8, 3, 1, 0));
    expect_waiting(cleared, 30, "a commit waits for its write stalled on the ring rule");

    clear_slot(3);
    wait_returned(cleared, 30, "a clear releases the waiting reads of its slot");

    // the core's later traffic goes on
    later = write_row(0, 0, 1, 1, base + 17, 1);
    wait_writes(0);
    push_message(0, COMMIT, 0, 1, 1);
    ids = {};
    ids.push_back(push_read(1, base + 17, 0, 1, 1));
    wait_returned(ids, 60, "traffic after a clear");
    expect_data(ids[0], later[0], RULE_COMMIT);
    wait_idle();

    // the dropped write never reaches its SRAM
    wait_clear_gap();
    push_message(0, COMMIT, 3, 0, 0);
    ids = read_row(2, 3, 0, 0, base, 1);
    wait_returned(ids, 60, "read after a clear");
    expect_data(ids[0], row0[0], RULE_CLEAR);
    wait_idle();

    // clear of every column
    // each read is at the head of its core's channel, so none hides behind another
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int column = 0; column < COLUMNS; column++)
        push_message(0, COMMIT, slot, column, 0);
      wait_messages(0);
      tick(10);
      clear_slot(slot);
      wait_clear_gap();
      for (int group = 0; group < 2; group++) begin
        ids = {};
        for (int k = 0; k < CORES; k++)
          ids.push_back(push_read(k, base + 64 + slot * 8 + group * 4 + k, slot, group * 4 + k, 0));
        expect_waiting(ids, 20, $sformatf("a clear of slot %0d zeroes the count of every column", slot));
        for (int k = 0; k < CORES; k++)
          push_message(0, COMMIT, slot, group * 4 + k, 0);
        wait_returned(ids, 40, "reads of rows committed again after a clear");
      end
    end

    // a dropped write on every core and bank
    clear_slot(3);
    for (int k = 0; k < CORES; k++)
      for (int bank = 0; bank < BANKS; bank++) begin
        int round = k * BANKS + bank;
        int reader = (k + 1) % CORES;
        int pair = base + 128 + round * 8;
        logic [127:0] kept [$];

        // the kept write waits behind the stalled one in the write channel
        wait_clear_gap();
        configure_slot(3, 1, 1 << reader);
        wait_messages(0);
        void'(write_row(k, 3, 2, 0, pair + bank, 1));
        wait_writes(k);
        push_message(k, COMMIT, 3, 2, 0);
        wait_messages(k);
        void'(write_row(k, 3, 2, 1, pair + bank, 1));
        kept = write_row(k, 0, 2, round + 1, pair + 4 + (bank + 1) % BANKS, 1);
        wait_writes(k);
        push_message(k, COMMIT, 0, 2, round + 1);
        wait_messages(k);
        ids = {};
        ids.push_back(push_read(reader, pair + 4 + (bank + 1) % BANKS, 0, 2, round + 1));
        expect_waiting(ids, 20, $sformatf("a commit of core %0d waits for its write held behind a write stalled on the ring rule", k));
        clear_slot(3);
        wait_returned(ids, 30, $sformatf("a write of core %0d to bank %0d dropped by a clear leaves its buffer, and the write behind it and its commit go on",
                                         k, bank));
        expect_data(ids[0], kept[0], RULE_COMMIT);
        wait_idle();
      end
  endtask

  task automatic test_messages();
    int base = SCRATCH + 1024;
    logic [127:0] rows [3][$];
    logic [127:0] first [$];
    logic [127:0] second [$];
    logic [127:0] ring [2][$];
    int ids [$];

    // configuration on cores 1 to 3, unknown registers and type 3 do nothing
    configure_slot(0, 2, 4'b0010);
    for (int row = 0; row < 2; row++) begin
      rows[row] = write_row(0, 0, 0, row, base + row * 4, 4);
      wait_writes(0);
      push_message(0, COMMIT, 0, 0, row);
    end
    ids = read_row(1, 0, 0, 0, base, 4);
    ids = {ids, read_row(1, 0, 0, 1, base + 4, 4)};
    wait_returned(ids, 100, "reads of committed rows");
    wait_idle();
    push_message(1, CONFIGURE, 0, REG_DEPTH, 5);
    push_message(2, CONFIGURE, 0, REG_READERS, 4'b1111);
    push_message(3, CONFIGURE, 0, REG_CLEAR, 0);
    for (int k = 0; k < CORES; k++)
      push_message(k, NO_OPERATION, 0, REG_CLEAR, 0);
    for (int column = 3; column < 8; column++)
      push_message(0, CONFIGURE, 0, column, 0);
    wait_idle();
    ids = {};
    ids.push_back(push_read(2, base + 5, 0, 0, 1));
    wait_returned(ids, 20, "configuration on cores 1 to 3 and messages of type 3 have no effect");
    expect_data(ids[0], rows[1][1], "messages without effect");
    rows[2] = write_row(0, 0, 0, 2, base, 4);
    tick(40);
    ids = read_row(1, 0, 0, 0, base, 4);
    wait_returned(ids, 60, RULE_RING);
    foreach (ids[i])
      expect_data(ids[i], rows[0][i], {RULE_RING, ", with the depth and readers set on core 0"});
    push_message(1, RELEASE, 0, 0, 0);
    wait_writes(0, 60);
    push_message(0, COMMIT, 0, 0, 2);
    ids = read_row(1, 0, 0, 2, base, 4);
    wait_returned(ids, 60, "a write passes once every reader of the core 0 mask has released");
    foreach (ids[i])
      expect_data(ids[i], rows[2][i], RULE_COMMIT);

    // a read of a released row returns what the pair holds
    ids = read_row(1, 0, 0, 0, base, 4);
    wait_returned(ids, 60, "a read of a released row passes");
    foreach (ids[i])
      expect_either(ids[i], rows[0][i], rows[2][i], "a read of a released row");
    push_message(1, RELEASE, 0, 0, 2);
    wait_idle();

    // configuration in mid-traffic, on a slot that has none
    prepare_regions();
    start_streams(1, 0);
    tick(100);
    configure_slot(0, 1, 4'b0100);
    wait_messages(0);
    tick(20);
    ring[0] = write_row(0, 0, 2, 0, base + 32, 2);
    wait_writes(0);
    push_message(0, COMMIT, 0, 2, 0);
    wait_messages(0);
    ids = read_row(2, 0, 2, 0, base + 32, 2);
    ring[1] = write_row(0, 0, 2, 1, base + 32, 2);
    tick(60);
    ids = {ids, read_row(2, 0, 2, 0, base + 32, 2)};
    wait_returned(ids, 200, "reads in a slot configured in mid-traffic");
    foreach (ids[i])
      expect_data(ids[i], ring[0][i % 2], {RULE_RING, ", after a configuration in mid-traffic"});
    push_message(2, RELEASE, 0, 2, 0);
    wait_writes(0, 100);
    push_message(0, COMMIT, 0, 2, 1);
    ids = read_row(2, 0, 2, 1, base + 32, 2);
    wait_returned(ids, 200, "reads after a release in mid-traffic");
    foreach (ids[i])
      expect_data(ids[i], ring[1][i], RULE_COMMIT);
    push_message(2, RELEASE, 0, 2, 1);
    stop_streams();
    wait_idle(1000);

    // two cores write one pair
    configure_slot(2, 8, 0);
    wait_idle();
    first = write_row(1, 2, 0, 0, base + 48, 1);
    second = write_row(2, 2, 0, 0, base + 48, 1);
    wait_writes(1);
    wait_writes(2);
    push_message(1, COMMIT, 2, 0, 0);
    push_message(2, COMMIT, 2, 0, 0);
    wait_messages(1);
    wait_messages(2);
    ids = {};
    ids.push_back(push_read(3, base + 48, 2, 0, 0));
    wait_returned(ids, 60, "a read after two cores wrote one pair");
    tick(20);
    ids.push_back(push_read(3, base + 48, 2, 0, 0));
    ids.push_back(push_read(0, base + 48, 2, 0, 0));
    wait_returned(ids, 60, "reads after two cores wrote one pair");
    foreach (ids[i])
      expect_either(ids[i], first[0], second[0], "two cores write one pair");
    if (model.return_data(ids[1]) !== model.return_data(ids[0]) ||
        model.return_data(ids[2]) !== model.return_data(ids[0]))
      model.error("two cores wrote one pair and later reads of it differ");

    // a read and a write of one pair from one core
    first = write_row(0, 2, 1, 0, base + 50, 1);
    wait_writes(0);
    push_message(0, COMMIT, 2, 1, 0);
    ids = {};
    ids.push_back(push_read(1, base + 50, 2, 1, 0));
    wait_returned(ids, 60, "a read of a committed row");
    expect_data(ids[0], first[0], RULE_COMMIT);
    tick(10);
    second = write_row(0, 2, 1, 1, base + 50, 1);
    ids = {};
    ids.push_back(push_read(0, base + 50, 2, 1, 0));
    wait_returned(ids, 60, "a read and a write of one pair from one core");
    expect_either(ids[0], first[0], second[0], "a read and a write of one pair from one core");
    push_message(0, COMMIT, 2, 1, 1);

    // a release below the released count leaves it
    wait_idle();
    for (int k = 0; k < CORES; k++) begin
      int writer = (k + 1) % CORES;
      int row = k * 8;
      int pair = base + 64 + k;
      logic [127:0] data [$];

      configure_slot(1, 2, 1 << k);
      wait_messages(0);
      for (int i = 0; i < 6; i++)
        push_message(writer, COMMIT, 1, 4, row + i);
      push_message(k, RELEASE, 1, 4, row + 5);
      push_message(k, RELEASE, 1, 4, row + 2);
      wait_messages(writer);
      wait_messages(k);
      data = write_row(writer, 1, 4, row + 7, pair, 1);
      wait_writes(writer);
      push_message(writer, COMMIT, 1, 4, row + 6);
      push_message(writer, COMMIT, 1, 4, row + 7);
      ids = {};
      ids.push_back(push_read((k + 2) % CORES, pair, 1, 4, row + 7));
      wait_returned(ids, 40, $sformatf("a write waits on release row %0d of core %0d, which a lower release followed",
                                       row + 5, k));
      expect_data(ids[0], data[0], RULE_COMMIT);
      wait_idle();
    end
  endtask

  task automatic test_reset_core();
    int pulses;
    int ids [$];
    logic [127:0] data [$];
    longint released_cycle;

    prepare_regions();
    sideband_set(1'b1, 1'b1);
    start_streams();
    tick(250);

    // rst_n falls a quarter period after a rising edge, with traffic offered
    #(clk_low_ps * 1ps / 2);
    freeze_offers = 1'b1;
    rst_n = 1'b0;
    pulses = sideband_pulses;
    flush_queues();
    tick(300);
    if (sideband_pulses - pulses < 2)
      model.error($sformatf("%0d sensor results while rst_n was low, the sideband must go on",
                            sideband_pulses - pulses));

    // offer an access on every channel in the first cycle after the reset
    drop_offers = 1'b1;
    freeze_offers = 1'b0;
    for (int k = 0; k < CORES; k++) begin
      ids.push_back(push_read(k, 1024 + 512 + k, 1, 1, 0));
      if (k == 0)
        push_message(0, CONFIGURE, 2, REG_DEPTH, 4);
      else
        push_message(k, NO_OPERATION, 0, 0, 0);
      data.push_back(push_write(k, SCRATCH + 1536 + k, 3, k, 0));
    end
    tick();
    #(clk_low_ps * 1ps / 2);
    for (int k = 0; k < CORES; k++) begin
      first_write_cycle[k] = -1;
      first_read_cycle[k] = -1;
      first_message_cycle[k] = -1;
    end
    rst_n = 1'b1;
    released_cycle = cycle;
    wait_ready(12);
    for (int k = 0; k < CORES; k++) begin
      wait_writes(k, 20);
      wait_messages(k, 20);
      wait_reads_accepted(k, 20);
    end
    for (int k = 0; k < CORES; k++)
      if (first_write_cycle[k] > released_cycle + 9 || first_read_cycle[k] > released_cycle + 9 ||
          first_message_cycle[k] > released_cycle + 9)
        model.error($sformatf("core %0d: first transfers after the reset in cycles %0d, %0d and %0d (write, read, message), rst_n rose after cycle %0d",
                              k, first_write_cycle[k], first_read_cycle[k], first_message_cycle[k], released_cycle));

    // every count is zero after the reset
    expect_waiting(ids, 60, "every count is zero after a reset");
    push_message(0, COMMIT, 1, 1, 0);
    wait_returned(ids, 40, "reads of a row committed again after a reset");
    for (int k = 0; k < CORES; k++)
      push_message(k, COMMIT, 3, k, 0);
    wait_idle();
    for (int k = 0; k < CORES; k++) begin
      ids = {};
      ids.push_back(push_read((k + 1) % CORES, SCRATCH + 1536 + k, 3, k, 0));
      wait_returned(ids, 40, "a write accepted in the first cycle after a reset");
      expect_data(ids[0], data[k], RULE_COMMIT);
    end

    // traffic after the reset
    for (int s = 0; s < SLOTS; s++)
      configure_slot(s, RING_ROWS, 0);
    for (int k = 0; k < CORES; k++)
      for (int row = 0; row < READ_ROWS; row++)
        push_message(k, COMMIT, k, 1, row);
    wait_idle();
    start_streams();
    tick(300);
    stop_streams();
    wait_idle();

    // short resets, each at a later stage of one read
    for (int stage = 0; stage < 8; stage++)
      short_reset(stage);
    sideband_set(1'b0, 1'b0);
  endtask

  // rst_n falls and rises between two rising edges of clk, stage cycles after
  // the read is accepted. The read is lost, so no core may see a return.
  task automatic short_reset(int stage);
    int id;
    longint returns = 0;

    push_message(0, COMMIT, 1, 1, 0);
    wait_messages(0);
    tick(10);
    id = push_read(1, region_base[1] + stage, 1, 1, 0);
    for (int i = 0; i < 40 && model.read_cycle(id) == NEVER; i++)
      tick();
    tick(stage);

    #(clk_high_ps * 1ps / 2);
    rst_n = 1'b0;
    for (int k = 0; k < CORES; k++)
      returns -= returns_seen[k];
    #((clk_high_ps + clk_low_ps) * 1ps / 2);
    rst_n = 1'b1;
    wait_ready(12);
    tick(24);
    for (int k = 0; k < CORES; k++)
      returns += returns_seen[k];
    if (returns != 0)
      model.error($sformatf("cycle %0d: %0d returns after a reset of less than a cycle that came %0d cycles after the only read; reads in flight are lost",
                            cycle, returns, stage));
  endtask

  task automatic test_reset_sensor();
    longint count;
    int pulses;

    prepare_regions();
    sideband_set(1'b1, 1'b0);
    start_streams();
    repeat (12) @(posedge sensor_clk);
    if (sideband_pulses < 2)
      model.error($sformatf("%0d sensor results before the sensor reset", sideband_pulses));

    // sensor_rst_n falls between edges of sensor_clk
    #6.1ns;
    sensor_rst_n = 1'b0;
    count = accesses(0) + accesses(1) + accesses(2) + accesses(3);
    sideband_set(1'b0, 1'b0);
    repeat (6) @(posedge sensor_clk);
    count = accesses(0) + accesses(1) + accesses(2) + accesses(3) - count;
    $display("reset_sensor: %0d core accesses while sensor_rst_n was low", count);
    if (count < 200)
      model.error($sformatf("only %0d core accesses in six sensor cycles of sensor reset", count));

    // enable in the first sensor cycle after the reset
    @(negedge sensor_clk);
    sensor_rst_n = 1'b1;
    pulses = sideband_pulses;
    sb_enable = 1'b1;
    sb_channel = 1'b1;
    repeat (24) @(posedge sensor_clk);
    if (sideband_pulses - pulses < 3)
      model.error($sformatf("%0d sensor results in 24 cycles after the sensor reset", sideband_pulses - pulses));
    sideband_set(1'b1, 1'b0);
    pulses = sideband_pulses;
    repeat (24) @(posedge sensor_clk);
    if (sideband_pulses - pulses < 3)
      model.error($sformatf("%0d temperature results in 24 cycles after the sensor reset", sideband_pulses - pulses));
    sideband_set(1'b0, 1'b0);
    stop_streams();
    wait_idle();
  endtask

  // random traffic
  localparam int RANDOM_ROUNDS = 10;
  localparam int ENTRY_PAIRS = 256;

  class read_job;
    int slot;
    int column;
    int row;
    int state;
    int ids [$];
    longint not_before;
  endclass

  int slot_writer [SLOTS] = '{default: 0};
  int slot_depth [SLOTS] = '{default: 1};
  int slot_readers [SLOTS] = '{default: 0};
  int slot_pairs [SLOTS] = '{default: 1};
  int next_row [SLOTS][COLUMNS] = '{default: '{default: 0}};
  int sent_row [SLOTS][COLUMNS] = '{default: '{default: -1}};
  int last_row [SLOTS][COLUMNS] = '{default: '{default: -1}};
  int empty_from [SLOTS][COLUMNS] = '{default: '{default: 0}};
  int empty_below [SLOTS][COLUMNS] = '{default: '{default: 0}};
  bit reader_covered [SLOTS][CORES] = '{default: '{default: 0}};
  bit pair_covered [CORES][CORES] = '{default: '{default: 0}};
  int row_pairs [SLOTS][COLUMNS][256] = '{default: '{default: '{default: 0}}};
  int read_next [SLOTS][COLUMNS][CORES] = '{default: '{default: '{default: 0}}};
  read_job jobs [CORES][$];
  int writers_left = 0;

  function automatic int random_address(int slot, int column, int row, int pair);
    return (slot * COLUMNS + column) * ENTRY_PAIRS +
           ((row % slot_depth[slot]) * slot_pairs[slot] + pair) % ENTRY_PAIRS;
  endfunction

  function automatic int order_position(int order [CORES], int core);
    for (int p = 0; p < CORES; p++)
      if (order[p] == core)
        return p;
    return 0;
  endfunction

  function automatic int random_depth();
    int pick = $urandom_range(99);
    if (pick < 45)
      return $urandom_range(4, 1);
    if (pick < 70)
      return $urandom_range(63, 5);
    return $urandom_range(255, 64);
  endfunction

  task automatic test_random();
    for (int round = 0; round < RANDOM_ROUNDS; round++)
      random_round(round);
    for (int k = 0; k < CORES; k++) begin
      offer_percent[k] = 100;
      return_ready_percent[k] = 100;
    end
  endtask

  task automatic random_round(int round);
    int order [CORES];
    int writers [CORES];
    int best;
    int rows [SLOTS][COLUMNS];
    int skip [SLOTS][COLUMNS];
    int lead [SLOTS][COLUMNS];
    bit clear [SLOTS];
    int probes [$];

    // roles
    // a reader comes after its slot's writer in a random order of the cores.
    // Of 16 draws, the one that covers the most new reader pairs is kept. In
    // every fourth round readers are also taken from before the writer, so
    // that two writers wait on each other's releases.
    best = -1;
    for (int draw = 0; draw < 16; draw++) begin
      int score = 0;
      int candidate_order [CORES];
      int candidate_writers [CORES];
      for (int k = 0; k < CORES; k++) begin
        candidate_order[k] = k;
        candidate_writers[k] = k;
      end
      for (int i = CORES - 1; i > 0; i--) begin
        int j = $urandom_range(i);
        int swap = candidate_order[i];
        candidate_order[i] = candidate_order[j];
        candidate_order[j] = swap;
        j = $urandom_range(i);
        swap = candidate_writers[i];
        candidate_writers[i] = candidate_writers[j];
        candidate_writers[j] = swap;
      end
      for (int slot = 0; slot < SLOTS; slot++)
        for (int p = order_position(candidate_order, candidate_writers[slot]) + 1; p < CORES; p++)
          score += !reader_covered[slot][candidate_order[p]] +
                   !pair_covered[candidate_writers[slot]][candidate_order[p]];
      if (score > best) begin
        best = score;
        order = candidate_order;
        writers = candidate_writers;
      end
    end
    if (best == 0)
      for (int k = 0; k < CORES; k++)
        for (int j = 0; j < CORES; j++) begin
          reader_covered[j][k] = 1'b0;
          pair_covered[j][k] = 1'b0;
        end

    for (int slot = 0; slot < SLOTS; slot++) begin
      bit fresh = 0;
      slot_writer[slot] = writers[slot];
      slot_readers[slot] = 0;
      for (int p = order_position(order, writers[slot]) + 1; p < CORES; p++)
        if (!reader_covered[slot][order[p]] || !pair_covered[writers[slot]][order[p]] || $urandom_range(1) == 0) begin
          fresh |= !reader_covered[slot][order[p]] || !pair_covered[writers[slot]][order[p]];
          slot_readers[slot] |= 1 << order[p];
        end
      if (round % 4 == 2)
        for (int p = 0; p < order_position(order, writers[slot]); p++)
          if ($urandom_range(1) == 0)
            slot_readers[slot] |= 1 << order[p];

      // even rounds use a small depth, so that a write that passes early
      // overwrites a row that its readers still read
      if (round % 2 == 1)
        slot_depth[slot] = slot_readers[slot] != 0 ? $urandom_range(255, 5) : random_depth();
      else
        slot_depth[slot] = fresh ? $urandom_range(4, 1) : random_depth();
      slot_pairs[slot] = ENTRY_PAIRS / slot_depth[slot];
      if (slot_pairs[slot] > 4)
        slot_pairs[slot] = 4;
      for (int k = 0; k < CORES; k++)
        if (slot_readers[slot][k] && slot_depth[slot] <= 4) begin
          reader_covered[slot][k] = 1'b1;
          pair_covered[writers[slot]][k] = 1'b1;
        end
    end

    // row plan
    // above a depth of 4 a run of empty rows brings the ring round, on every
    // column up to 64 and on one column above that
    for (int slot = 0; slot < SLOTS; slot++) begin
      int long_column = $urandom_range(COLUMNS - 1);
      int depth = slot_depth[slot];
      clear[slot] = $urandom_range(7) == 0;
      for (int column = 0; column < COLUMNS; column++) begin
        rows[slot][column] = $urandom_range(5, 2);
        skip[slot][column] = 0;
        lead[slot][column] = 0;
        if (slot_readers[slot] != 0 && depth <= 4)
          rows[slot][column] = depth + $urandom_range(5, 2);
        if (slot_readers[slot] != 0 && depth > 4 && (depth <= 64 || column == long_column)) begin
          skip[slot][column] = depth - $urandom_range(2);
          lead[slot][column] = $urandom_range(3, 1);
          rows[slot][column] = depth - skip[slot][column] + $urandom_range(3, 1);
        end
        if (next_row[slot][column] + skip[slot][column] + rows[slot][column] > 256)
          clear[slot] = 1'b1;
      end
    end

    for (int slot = 0; slot < SLOTS; slot++)
      if (clear[slot]) begin
        clear_slot(slot);
        for (int column = 0; column < COLUMNS; column++) begin
          next_row[slot][column] = 0;
          for (int row = 0; row < 256; row++)
            row_pairs[slot][column][row] = 0;
          if (skip[slot][column] + rows[slot][column] > 256)
            rows[slot][column] = 256 - skip[slot][column];
        end
      end
    wait_clear_gap();

    for (int slot = 0; slot < SLOTS; slot++) begin
      configure_slot(slot, slot_depth[slot], slot_readers[slot]);
      for (int column = 0; column < COLUMNS; column++) begin
        sent_row[slot][column] = -1;
        empty_from[slot][column] = next_row[slot][column] + lead[slot][column];
        empty_below[slot][column] = next_row[slot][column] + skip[slot][column];
        last_row[slot][column] = empty_below[slot][column] + rows[slot][column] - 1;
      end
      $display("random: round %0d slot %0d written by core %0d, depth %0d, readers %b, rows from %0d",
               round, slot, slot_writer[slot], slot_depth[slot], 4'(slot_readers[slot]), next_row[slot][0]);
    end
    wait_messages(0);

    // catch-up releases of new readers
    for (int slot = 0; slot < SLOTS; slot++)
      for (int k = 0; k < CORES; k++)
        if (slot_readers[slot][k])
          for (int column = 0; column < COLUMNS; column++) begin
            read_next[slot][column][k] = next_row[slot][column];
            if (next_row[slot][column] > model.released_count(slot, column, k))
              push_message(k, RELEASE, slot, column, next_row[slot][column] - 1);
          end
    for (int k = 0; k < CORES; k++) begin
      wait_messages(k);
      offer_percent[k] = $urandom_range(100, 50);
      return_ready_percent[k] = $urandom_range(100, 40);
    end

    writers_left = SLOTS;
    fork
      random_writer(0);
      random_writer(1);
      random_writer(2);
      random_writer(3);
      random_reader(0);
      random_reader(1);
      random_reader(2);
      random_reader(3);
      random_holds(0);
      random_holds(1);
      random_holds(2);
      random_holds(3);
    join

    // last row of every column
    for (int k = 0; k < CORES; k++)
      wait_messages(k, 400);
    for (int slot = 0; slot < SLOTS; slot++)
      for (int column = 0; column < COLUMNS; column++)
        if (next_row[slot][column] > 0)
          probes.push_back(push_read($urandom_range(CORES - 1),
                                     random_address(slot, column, next_row[slot][column] - 1, 0),
                                     slot, column, next_row[slot][column] - 1));
    wait_returned(probes, 400, "reads of the last committed row of every column");
    wait_idle(2000);
  endtask

  // one row at a time, columns in random order
  task automatic random_writer(int slot);
    int k = slot_writer[slot];
    int columns [$];

    for (int column = 0; column < COLUMNS; column++)
      if (next_row[slot][column] <= last_row[slot][column])
        columns.push_back(column);
    while (columns.size() > 0) begin
      int pick = $urandom_range(columns.size() - 1);
      int column = columns[pick];
      int row = next_row[slot][column];
      int pairs = 0;

      if (row < empty_from[slot][column] || row >= empty_below[slot][column])
        pairs = $urandom_range(6) == 0 ? 0 : $urandom_range(slot_pairs[slot], 1);
      row_pairs[slot][column][row] = pairs;
      if (pairs > 0) begin
        wait_messages(k, 4000);
        for (int i = 0; i < pairs; i++)
          void'(push_write(k, random_address(slot, column, row, i), slot, column, row));
        sent_row[slot][column] = row;
        wait_writes(k, 4000);
      end
      if ($urandom_range(5) == 0) begin
        int kind = $urandom_range(7) == 0 ? CONFIGURE : NO_OPERATION;
        int field = kind == CONFIGURE && k == 0 ? $urandom_range(7, 3) : $urandom_range(7);
        push_message(k, kind, $urandom_range(SLOTS - 1), field, $urandom_range(255));
      end
      push_message(k, COMMIT, slot, column, row);
      next_row[slot][column]++;
      if (next_row[slot][column] > last_row[slot][column])
        columns.delete(pick);
      if (pairs > 0 || message_queue[k].size() > 8)
        tick($urandom_range(3));
    end
    wait_messages(k, 4000);
    writers_left--;
  endtask

  // a reader holds each row until the writer has sent the writes that reuse
  // its ring row, then reads it again and releases it, so that a write that
  // passes early returns new data to a reader that has not released
  task automatic random_reader(int k);
    while (1) begin
      bit done;
      int reading = 0;

      for (int i = jobs[k].size() - 1; i >= 0; i--) begin
        read_job job = jobs[k][i];
        case (job.state)
          0:
            if (all_returned(job.ids))
              job.state = 1;
          1:
            if (sent_row[job.slot][job.column] >= job.row + slot_depth[job.slot] ||
                next_row[job.slot][job.column] > job.row + slot_depth[job.slot] ||
                next_row[job.slot][job.column] > last_row[job.slot][job.column]) begin
              job.state = 2;
              job.not_before = cycle + $urandom_range(40);
            end
          2, 4:
            if (cycle >= job.not_before && all_returned(job.ids)) begin
              job.ids = {};
              for (int pair = 0; pair < row_pairs[job.slot][job.column][job.row]; pair++)
                if ($urandom_range(1) == 0 || pair == 0)
                  job.ids.push_back(push_read(k, random_address(job.slot, job.column, job.row, pair),
                                              job.slot, job.column, job.row));
              job.state = job.state == 2 && $urandom_range(1) == 0 ? 4 : 3;
              job.not_before = cycle + $urandom_range(40);
            end
          default:
            if (all_returned(job.ids) && model.outstanding_in(k, job.slot, job.column, job.row) == 0) begin
              push_message(k, RELEASE, job.slot, job.column, job.row);
              jobs[k].delete(i);
            end
        endcase
      end

      foreach (jobs[k][i])
        reading += jobs[k][i].state != 1;
      if (reading < 4 && $urandom_range(2) == 0)
        start_job(k);

      if ($urandom_range(15) == 0)
        read_anywhere(k);

      done = writers_left == 0 && jobs[k].size() == 0 && model.settled();
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot_readers[slot][k])
          for (int column = 0; column < COLUMNS; column++)
            if (read_next[slot][column][k] < model.committed_count(slot, column))
              done = 0;
      if (done)
        break;
      tick($urandom_range(3, 1));
    end
  endtask

  function automatic bit all_returned(int ids [$]);
    foreach (ids[i])
      if (!model.returned(ids[i]))
        return 0;
    return 1;
  endfunction

  function automatic void start_job(int k);
    int slot = $urandom_range(SLOTS - 1);
    int column = $urandom_range(COLUMNS - 1);
    int row = read_next[slot][column][k];
    int top;
    read_job job;

    if (!slot_readers[slot][k] || row >= model.committed_count(slot, column))
      return;
    foreach (jobs[k][i])
      if (jobs[k][i].slot == slot && jobs[k][i].column == column)
        return;

    // empty rows together
    if (row_pairs[slot][column][row] == 0) begin
      top = row;
      while (top + 1 < model.committed_count(slot, column) && row_pairs[slot][column][top + 1] == 0)
        top++;
      if (model.outstanding_in(k, slot, column, top) == 0) begin
        push_message(k, RELEASE, slot, column, top);
        read_next[slot][column][k] = top + 1;
      end
      return;
    end

    job = new;
    job.slot = slot;
    job.column = column;
    job.row = row;
    job.state = 0;
    for (int pair = 0; pair < row_pairs[slot][column][row]; pair++)
      if ($urandom_range(2) != 0 || pair == 0)
        job.ids.push_back(push_read(k, random_address(slot, column, row, pair), slot, column, row));
    read_next[slot][column][k] = row + 1;
    jobs[k].push_back(job);
  endfunction

  // rows not yet written are read only in slots without readers, whose
  // writer never waits on a release
  function automatic void read_anywhere(int k);
    int slot = $urandom_range(SLOTS - 1);
    int column = $urandom_range(COLUMNS - 1);
    int committed = model.committed_count(slot, column);
    int row;

    if ($urandom_range(2) == 0 && slot_readers[slot] == 0 && committed <= last_row[slot][column]) begin
      int first = committed > empty_below[slot][column] ? committed : empty_below[slot][column];
      int pair = $urandom_range(slot_pairs[slot] - 1);
      row = $urandom_range(last_row[slot][column], first);
      void'(push_read(k, random_address(slot, column, row, pair), slot, column, row));
    end
    else if (committed > 0 && !slot_readers[slot][k]) begin
      row = $urandom_range(committed - 1);
      void'(push_read(k, random_address(slot, column, row, 0), slot, column, row));
    end
  endfunction

  task automatic random_holds(int k);
    while (writers_left > 0) begin
      tick($urandom_range(150, 20));
      if ($urandom_range(2) == 0) begin
        hold_return[k] = 1'b1;
        tick($urandom_range(80, 10));
        hold_return[k] = 1'b0;
      end
    end
  endtask

  // sequences at fixed cycles
  // table cycle n is bench cycle table_base + n, and a request pushed by
  // at(n) transfers in table cycle n when the store is ready for it
  localparam int HANG_LIMIT = 200;

  typedef struct {
    int core;
    int channel;
    int due;
    string what;
  } tabled_t;

  string table_test = "";
  longint table_base = 0;
  tabled_t tabled [$];

  function automatic string table_time();
    return $sformatf("cycle %0d (table cycle %0d)", cycle, cycle - table_base);
  endfunction

  function automatic string message_text(int k, int kind, int slot, int column, int row);
    string name = kind == COMMIT ? "commit" : kind == RELEASE ? "release" : kind == CONFIGURE ? "configuration" : "no operation";
    return $sformatf("c%0d_msg %s slot %0d column %0d row %0d", k, name, slot, column, row);
  endfunction

  task automatic table_start(string test);
    tick();
    table_test = test;
    table_base = cycle + 1;
    tabled.delete();
  endtask

  task automatic at(int n);
    while (cycle < table_base + n - 1) begin
      tick();
      check_tabled();
    end
  endtask

  function automatic void check_tabled();
    for (int i = tabled.size() - 1; i >= 0; i--)
      if (cycle - table_base >= tabled[i].due) begin
        int k = tabled[i].core;
        bit taken = tabled[i].channel == 0 ? wr_taken[k] && write_queue[k].size() == 0 :
                    tabled[i].channel == 1 ? rd_taken[k] && read_queue[k].size() == 0 :
                    msg_taken[k] && message_queue[k].size() == 0;
        if (!taken)
          model.error($sformatf("%s: %s: %s did not transfer in table cycle %0d", table_time(), table_test,
                                tabled[i].what, tabled[i].due));
        tabled.delete(i);
      end
  endfunction

  function automatic void expect_transfer(int k, int channel, int n, string what);
    tabled_t item;
    item.core = k;
    item.channel = channel;
    item.due = n;
    item.what = what;
    tabled.push_back(item);
  endfunction

  task automatic tabled_write(int n, int k, int addr, int slot, int column, int row, output logic [127:0] data);
    at(n);
    data = push_write(k, addr, slot, column, row);
    expect_transfer(k, 0, n, $sformatf("c%0d_wr pair %0d slot %0d column %0d row %0d", k, addr, slot, column, row));
  endtask

  task automatic tabled_read(int n, int k, int addr, int tag, int slot, int column, int row, output int id);
    at(n);
    id = push_read(k, addr, slot, column, row, tag);
    expect_transfer(k, 1, n, $sformatf("c%0d_rd pair %0d tag %0d slot %0d column %0d row %0d", k, addr, tag, slot,
                                       column, row));
  endtask

  task automatic tabled_message(int n, int k, int kind, int slot, int column, int row);
    at(n);
    push_message(k, kind, slot, column, row);
    expect_transfer(k, 2, n, message_text(k, kind, slot, column, row));
  endtask

  function automatic string read_text(int id);
    read_record r;
    if (!model.reads.exists(id))
      return $sformatf("read %0d, which no core has transferred", id);
    r = model.reads[id];
    return $sformatf("c%0d_rd pair %0d tag %0d slot %0d column %0d row %0d (transferred in table cycle %0d)",
                     r.core, r.addr, r.tag, r.slot, r.column, r.row, r.cycle - table_base);
  endfunction

  // a hang fails here, naming every read that has not returned
  task automatic wait_table_returns(int ids [$], int limit, output bit done);
    for (int i = 0; i < limit && !all_returned(ids); i++)
      tick();
    done = all_returned(ids);
    if (!done)
      foreach (ids[j])
        if (!model.returned(ids[j]))
          model.error($sformatf("%s: %s: %s has not returned after %0d more cycles", table_time(), table_test,
                                read_text(ids[j]), limit));
  endtask

  task automatic wait_table_messages(int k, int limit, output bit done);
    for (int i = 0; i < limit && !(message_queue[k].size() == 0 && !msg_valid[k]); i++)
      tick();
    done = message_queue[k].size() == 0 && !msg_valid[k];
    if (!done)
      model.error($sformatf("%s: %s: %s, offered from table cycle %0d, has not transferred after %0d more cycles (c%0d_msg_ready %b)",
                            table_time(), table_test,
                            message_text(k, int'(msg_type[k]), int'(msg_slot[k]), int'(msg_column[k]), int'(msg_row[k])),
                            message_offered[k] - table_base, limit, k, msg_ready[k]));
  endtask

  // a core sends what follows a return only after it, so a late return
  // moves the rest of the table
  task automatic after_return(int id, int n, output bit done);
    at(n);
    done = 1;
    if (!model.returned(id)) begin
      longint late = cycle;
      wait_table_returns({id}, HANG_LIMIT, done);
      table_base += cycle - late;
      $display("%s: %s returned in cycle %0d, so the table moves by %0d cycles", table_test, read_text(id),
               model.return_cycle(id), cycle - late);
    end
  endtask

  function automatic void report_returns(int ids [$]);
    string text = "";
    foreach (ids[i])
      if (model.returned(ids[i]))
        text = {text, $sformatf(" %0d", model.return_cycle(ids[i]) - table_base)};
      else
        text = {text, " none"};
    $display("%s: reads returned in table cycles%s", table_test, text);
  endfunction

  // core 0 commits a row of slot 0 while its write of slot 1 waits for a
  // release, which core 3 sends once a read queued behind a read of the
  // committed row has returned
  task automatic test_commit_other_slot();
    logic [127:0] row0;
    logic [127:0] other;
    logic [127:0] row1;
    int first;
    int stalled;
    int behind;
    int ids [$];
    bit done;

    table_start("commit_other_slot");
    tabled_message(0, 0, CONFIGURE, 1, REG_DEPTH, 1);
    tabled_message(1, 0, CONFIGURE, 1, REG_READERS, 4'b1000);
    tabled_write(5, 0, 100, 1, 0, 0, row0);
    tabled_write(6, 0, 300, 0, 0, 0, other);
    tabled_message(7, 0, COMMIT, 1, 0, 0);
    tabled_read(8, 3, 100, 1, 1, 0, 0, first);
    tabled_write(21, 0, 200, 1, 0, 1, row1);
    tabled_message(22, 0, COMMIT, 0, 0, 0);
    tabled_read(23, 3, 300, 2, 0, 0, 0, stalled);
    tabled_read(24, 3, 100, 3, 1, 0, 0, behind);
    at(25);

    // core 3 releases row 0 of slot 1 once its reads of it have returned
    ids = {first, stalled, behind};
    wait_table_returns(ids, HANG_LIMIT, done);
    report_returns(ids);
    if (!done)
      return;
    push_message(3, RELEASE, 1, 0, 0);
    wait_table_messages(3, HANG_LIMIT, done);
    push_message(0, COMMIT, 1, 0, 1);
    ids.push_back(push_read(3, 200, 1, 0, 1));
    wait_table_returns(ids, HANG_LIMIT, done);
    report_returns(ids);
    expect_data(ids[0], row0, table_test);
    expect_data(ids[1], other, table_test);
    expect_data(ids[2], row0, table_test);
    expect_data(ids[3], row1, table_test);
    push_message(3, RELEASE, 1, 0, 1);
  endtask

  // two writers of one column, and a commit sent early by one of them
  task automatic test_commit_out_of_order();
    logic [127:0] data [6];
    int first;
    int second;
    int ids [$];
    bit done;

    table_start("commit_out_of_order");
    tabled_message(0, 0, CONFIGURE, 0, REG_DEPTH, 2);
    tabled_message(1, 0, CONFIGURE, 0, REG_READERS, 4'b0100);
    tabled_write(5, 0, 10, 0, 0, 0, data[0]);
    tabled_message(6, 0, COMMIT, 0, 0, 0);
    tabled_write(7, 0, 20, 0, 1, 0, data[1]);
    tabled_write(8, 0, 21, 0, 1, 1, data[2]);
    tabled_write(9, 1, 11, 0, 0, 1, data[3]);
    tabled_read(10, 2, 10, 1, 0, 0, 0, first);
    after_return(first, 20, done);
    if (!done)
      return;
    tabled_message(20, 2, RELEASE, 0, 0, 0);
    tabled_write(25, 0, 12, 0, 0, 2, data[4]);
    tabled_message(36, 0, COMMIT, 0, 0, 2);
    tabled_message(37, 0, COMMIT, 0, 1, 0);
    tabled_message(38, 0, COMMIT, 0, 1, 1);
    tabled_write(39, 1, 22, 0, 1, 2, data[5]);
    tabled_message(40, 1, COMMIT, 0, 0, 1);
    tabled_read(41, 2, 20, 2, 0, 1, 0, second);
    at(42);

    // core 2 releases row 0 of column 1 once its read of it has returned
    ids = {first, second};
    wait_table_returns(ids, HANG_LIMIT, done);
    report_returns(ids);
    if (!done)
      return;
    push_message(2, RELEASE, 0, 1, 0);
    wait_table_messages(2, HANG_LIMIT, done);
    push_message(1, COMMIT, 0, 1, 2);
    ids.push_back(push_read(3, 11, 0, 0, 1));
    ids.push_back(push_read(3, 12, 0, 0, 2));
    ids.push_back(push_read(3, 21, 0, 1, 1));
    ids.push_back(push_read(3, 22, 0, 1, 2));
    wait_table_returns(ids, HANG_LIMIT, done);
    report_returns(ids);
    expect_data(ids[0], data[0], table_test);
    expect_data(ids[1], data[1], table_test);
    expect_data(ids[2], data[3], table_test);
    expect_data(ids[3], data[4], table_test);
    expect_data(ids[4], data[2], table_test);
    expect_data(ids[5], data[5], table_test);
  endtask

  // a release offered right behind four commits
  task automatic test_release_full_queue();
    logic [127:0] row0;
    logic [127:0] row1;
    int first;
    int ids [$];
    bit done;

    table_start("release_full_queue");
    tabled_message(0, 0, CONFIGURE, 1, REG_DEPTH, 1);
    tabled_message(1, 0, CONFIGURE, 1, REG_READERS, 4'b0001);
    tabled_write(5, 0, 100, 1, 0, 0, row0);
    tabled_message(6, 0, COMMIT, 1, 0, 0);
    tabled_read(7, 0, 100, 1, 1, 0, 0, first);
    tabled_write(20, 0, 200, 1, 0, 1, row1);
    for (int column = 0; column < 4; column++)
      tabled_message(21 + column, 0, COMMIT, 0, column, 0);
    after_return(first, 25, done);
    if (!done)
      return;
    push_message(0, RELEASE, 1, 0, 0);
    at(26);
    wait_table_messages(0, HANG_LIMIT, done);
    report_returns({first});
    if (!done)
      return;
    push_message(0, COMMIT, 1, 0, 1);
    ids = {first};
    ids.push_back(push_read(1, 200, 1, 0, 1));
    wait_table_returns(ids, HANG_LIMIT, done);
    report_returns(ids);
    expect_data(ids[0], row0, table_test);
    expect_data(ids[1], row1, table_test);

    // four commits that wait for a write that waits for the release, so the
    // store has to apply the release while it waits for ready
    table_start("release_full_queue, four waiting commits");
    configure_slot(2, 1, 4'b0001);
    row0 = push_write(0, 104, 2, 0, 0);
    wait_writes(0);
    push_message(0, COMMIT, 2, 0, 0);
    ids = {};
    ids.push_back(push_read(0, 104, 2, 0, 0));
    wait_table_returns(ids, HANG_LIMIT, done);
    if (!done)
      return;
    row1 = push_write(0, 204, 2, 0, 1);
    for (int row = 1; row < 5; row++)
      push_message(0, COMMIT, 2, 0, row);
    wait_table_messages(0, 20, done);
    tick(4);
    push_message(0, RELEASE, 2, 0, 0);
    wait_table_messages(0, HANG_LIMIT, done);
    if (!done)
      return;
    if (message_cycle[0] != message_offered[0] + 1)
      model.error($sformatf("%s: %s: the release offered in table cycle %0d with four commits waiting in the commit queue transferred in table cycle %0d, not in the next cycle",
                            table_time(), table_test, message_offered[0] - table_base, message_cycle[0] - table_base));
    $display("%s: release offered in table cycle %0d, transferred in table cycle %0d", table_test,
             message_offered[0] - table_base, message_cycle[0] - table_base);
    ids = {};
    for (int row = 1; row < 5; row++)
      ids.push_back(push_read(1, 204, 2, 0, row));
    wait_table_returns(ids, HANG_LIMIT, done);
    report_returns(ids);
    foreach (ids[i])
      expect_data(ids[i], row1, table_test);

    for (int k = 0; k < CORES; k++) begin
      queue_full_other_message(k);
      if (model.errors > 0)
        return;
    end
  endtask

  // core k sends a message without effect, and a commit right behind it,
  // while four commits wait in its queue for a release of core k + 1
  task automatic queue_full_other_message(int k);
    int reader = (k + 1) % CORES;
    int kinds [CORES] = '{RELEASE, CONFIGURE, NO_OPERATION, RELEASE};
    message_item_t other;
    logic [127:0] row0;
    logic [127:0] row1;
    longint accepted;
    longint offered;
    longint taken;
    int ids [$];
    bit done;

    table_start($sformatf("release_full_queue, core %0d behind a full queue", k));
    configure_slot(k, 1, 1 << reader);
    wait_messages(0);
    row0 = push_write(k, 300 + k, k, 5, 0);
    wait_writes(k);
    push_message(k, COMMIT, k, 5, 0);
    ids = {push_read(reader, 300 + k, k, 5, 0)};
    wait_table_returns(ids, HANG_LIMIT, done);
    if (!done)
      return;
    expect_data(ids[0], row0, table_test);

    // row 1 waits for the reader's release of row 0, and rows 2 to 4 for row 1
    row1 = push_write(k, 400 + k, k, 5, 1);
    wait_writes(k);
    for (int row = 1; row < 5; row++)
      push_message(k, COMMIT, k, 5, row);
    wait_table_messages(k, 20, done);
    if (!done)
      return;
    tick(2);

    // none of these changes a count, so the queue stays full, and the
    // configuration sets readers 0 so that it would let row 1 in if applied
    other.kind = kinds[k];
    other.slot = k;
    other.column = other.kind == CONFIGURE ? REG_READERS : 6;
    other.row = 0;
    push_message(k, other.kind, other.slot, other.column, other.row);
    push_message(k, COMMIT, k, 5, 5);
    accepted = messages_accepted[k];
    for (int i = 0; i < 20 && messages_accepted[k] == accepted; i++)
      tick();
    if (messages_accepted[k] == accepted) begin
      model.error($sformatf("%s: %s: %s, offered in table cycle %0d with the commit queue full, has not transferred",
                            table_time(), table_test, message_text(k, other.kind, other.slot, other.column, other.row),
                            message_offered[k] - table_base));
      return;
    end
    offered = message_offered[k];
    taken = message_cycle[k];
    if (taken != offered + 1)
      model.error($sformatf("%s: %s: %s, offered in table cycle %0d with the commit queue full, transferred in table cycle %0d, not in the next cycle",
                            table_time(), table_test, message_text(k, other.kind, other.slot, other.column, other.row),
                            offered - table_base, taken - table_base));

    // the commit behind it waits while the queue stays full
    for (int i = 0; i < 24; i++) begin
      tick();
      if (message_ready_cycle[k] > taken) begin
        model.error($sformatf("%s: %s: c%0d_msg_ready high %0d cycles after %s transferred, with four commits waiting in the commit queue",
                              table_time(), table_test, k, message_ready_cycle[k] - taken,
                              message_text(k, other.kind, other.slot, other.column, other.row)));
        break;
      end
    end
    if (message_offered[k] != taken + 1)
      model.error($sformatf("%s: %s: the bench offered the commit of row 5 in table cycle %0d, not right behind the message before it",
                            table_time(), table_test, message_offered[k] - table_base));
    if (messages_accepted[k] != accepted + 1) begin
      model.error($sformatf("%s: %s: c%0d_msg commit slot %0d column 5 row 5 transferred in table cycle %0d into a full commit queue",
                            table_time(), table_test, k, k, message_cycle[k] - table_base));
      return;
    end

    // the release lets row 1 in, the queue drains and the commit transfers
    push_message(reader, RELEASE, k, 5, 0);
    wait_table_messages(k, HANG_LIMIT, done);
    if (!done)
      return;
    if (message_cycle[k] <= message_cycle[reader])
      model.error($sformatf("%s: %s: the commit of row 5 transferred in table cycle %0d, before the release that makes room in table cycle %0d",
                            table_time(), table_test, message_cycle[k] - table_base, message_cycle[reader] - table_base));
    $display("%s: %s offered in table cycle %0d, transferred in table cycle %0d, commit behind it transferred in table cycle %0d",
             table_test, message_text(k, other.kind, other.slot, other.column, other.row), offered - table_base,
             taken - table_base, message_cycle[k] - table_base);
    ids = {push_read(reader, 400 + k, k, 5, 1)};
    wait_table_returns(ids, HANG_LIMIT, done);
    expect_data(ids[0], row1, table_test);
    push_message(reader, RELEASE, k, 5, 1);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "write_rate": test_write_rate();
      "stall_rules": test_stall_rules();
      "ring_lookup": test_ring_lookup();
      "commit_order": test_commit_order();
      "return_hold": test_return_hold();
      "return_order": test_return_order();
      "commit_clear": test_commit_clear();
      "shared_column": test_shared_column();
      "clear_stalled": test_clear_stalled();
      "messages": test_messages();
      "reset_core": test_reset_core();
      "reset_sensor": test_reset_sensor();
      "random": test_random();
      "commit_other_slot": test_commit_other_slot();
      "commit_out_of_order": test_commit_out_of_order();
      "release_full_queue": test_release_full_queue();
      default: model.error($sformatf("unknown test %s", name));
    endcase
  endtask

  // run

  initial begin
    model = new;
    for (int k = 0; k < CORES; k++) begin
      wr_valid[k] = 1'b0;
      rd_valid[k] = 1'b0;
      msg_valid[k] = 1'b0;
      ret_ready[k] = 1'b0;
      wr_addr[k] = '0;
      wr_data[k] = '0;
      wr_slot[k] = '0;
      wr_column[k] = '0;
      wr_row[k] = '0;
      rd_addr[k] = '0;
      rd_tag[k] = '0;
      rd_slot[k] = '0;
      rd_column[k] = '0;
      rd_row[k] = '0;
      msg_type[k] = '0;
      msg_slot[k] = '0;
      msg_column[k] = '0;
      msg_row[k] = '0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name == "random")
      watchdog_cycles = 80000;
    start_up();

    // a run may name several tests, separated by commas, one after another,
    // each after a reset of the clk domain
    begin
      int from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          if (from > 0)
            restart();
          run_test(test_name.substr(from, i - 1));
          if (model.errors > 0)
            break;
          wait_idle();
          from = i + 1;
        end
    end

    tick(20);
    $display("test %s: %0d cycles, %0d writes, %0d reads, %0d returns, %0d sensor results, %0d errors",
             test_name, cycle, writes_accepted[0] + writes_accepted[1] + writes_accepted[2] + writes_accepted[3],
             reads_accepted[0] + reads_accepted[1] + reads_accepted[2] + reads_accepted[3],
             returns_seen[0] + returns_seen[1] + returns_seen[2] + returns_seen[3], sideband_pulses,
             model.errors);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
