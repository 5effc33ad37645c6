module mfs_broadcast
  import mfs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        bank_rst_n,

  input  logic [CORES-1:0][BANKS-1:0]                 send_valid,
  input  logic [CORES-1:0]                            send_write,
  input  logic [CORES-1:0][BANK_ADDR_BITS-1:0]        send_addr,
  input  logic [CORES-1:0][TAG_BITS-1:0]              send_tag,
  input  logic [CORES-1:0][DATA_BITS-1:0]             send_data,
  input  logic [CORES-1:0]                            send_data_valid,

  output logic [CORES-1:0][BANKS-1:0]                 queue_available,
  output logic [CORES-1:0][BANKS-1:0]                 return_available,
  input  logic [CORES-1:0][BANKS-1:0]                 return_release,
  output logic [CORES-1:0][BANKS-1:0]                 write_done,

  output logic [CORES-1:0][BANKS-1:0]                 req_valid,
  output logic [CORES-1:0]                            req_write,
  output logic [CORES-1:0][BANK_ADDR_BITS-1:0]        req_addr,
  output logic [CORES-1:0][DATA_BITS-1:0]             req_data,
  output logic [CORES-1:0][TAG_BITS-1:0]              req_tag,

  input  logic [BANKS-1:0][CORES-1:0]                 bank_req_credit,
  input  logic [BANKS-1:0][CORES-1:0]                 bank_wr_done
);

  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int RETURN_COUNT_BITS = $clog2(RETURN_CREDITS + 1);

  logic [BANKS-1:0][CORES-1:0] credit_q;
  logic [BANKS-1:0][CORES-1:0] done_q;

  // bank inputs
  // these take the bank's own late reset, so that outputs of a bank that has
  // not yet seen the reset never reach the counters
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      credit_q <= '0;
      done_q <= '0;
    end
    else begin
      credit_q <= bank_req_credit;
      done_q <= bank_wr_done;
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    req_write <= send_write;
    req_addr <= send_addr;
    req_tag <= send_tag;
  end

  for (genvar k = 0; k < CORES; k++) begin : core
    logic [DATA_BITS-1:0] data_q;

    // the register follows the port's head while the head is valid, whose
    // data does not change until it is sent, so a write's data is in place
    // with its request and the load waits for no send decision; it holds
    // while no write waits, which keeps the spine buses quiet
    always_ff @(posedge clk) begin
      if (send_data_valid[k])
        data_q <= send_data[k];
    end

    assign req_data[k] = data_q;

    // credits for each bank
    // a take is counted a cycle late from the request register, and flags for
    // both outcomes are kept, so the request choice never waits for a counter
    for (genvar b = 0; b < BANKS; b++) begin : bank
      logic                         valid_q;
      logic                         read_q;
      logic                         write_q;
      logic [QUEUE_COUNT_BITS-1:0]  queue_count;
      logic [QUEUE_COUNT_BITS-1:0]  queue_next;
      logic                         queue_one;
      logic                         queue_two;
      logic [RETURN_COUNT_BITS-1:0] return_count;
      logic [RETURN_COUNT_BITS-1:0] return_kept;
      logic [RETURN_COUNT_BITS-1:0] return_freed;
      logic                         return_one;
      logic                         return_two;

      // the counters keep their own copies of the request flags, because the
      // registers on the bank pins already drive the long spine wires
      assign queue_next = queue_count - QUEUE_COUNT_BITS'(read_q || write_q) + QUEUE_COUNT_BITS'(credit_q[b][k]);

      // a freed entry arrives late in the cycle, so both counts are formed
      // and the release only selects between them
      assign return_kept = return_count - RETURN_COUNT_BITS'(read_q);
      assign return_freed = return_kept + RETURN_COUNT_BITS'(1);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
          read_q <= 1'b0;
          write_q <= 1'b0;
          queue_count <= QUEUE_COUNT_BITS'(QUEUE_DEPTH);
          queue_one <= 1'b1;
          queue_two <= QUEUE_DEPTH > 1;
          return_count <= RETURN_COUNT_BITS'(RETURN_CREDITS);
          return_one <= 1'b1;
          return_two <= RETURN_CREDITS > 1;
        end
        else begin
          valid_q <= send_valid[k][b];
          read_q <= send_valid[k][b] && !send_write[k];
          write_q <= send_valid[k][b] && send_write[k];
          queue_count <= queue_next;
          queue_one <= queue_next != '0;
          queue_two <= queue_next > QUEUE_COUNT_BITS'(1);
          if (return_release[k][b]) begin
            return_count <= return_freed;
            return_one <= return_freed != '0;
            return_two <= return_freed > RETURN_COUNT_BITS'(1);
          end
          else begin
            return_count <= return_kept;
            return_one <= return_kept != '0;
            return_two <= return_kept > RETURN_COUNT_BITS'(1);
          end
        end
      end

      assign req_valid[k][b] = valid_q;
      assign queue_available[k][b] = (read_q || write_q) ? queue_two : queue_one;
      assign return_available[k][b] = read_q ? return_two : return_one;
      assign write_done[k][b] = done_q[b][k];
    end
  end

endmodule
