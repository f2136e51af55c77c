// The APB bridge alone, with core_rst_n asserted at each phase around its answer
`timescale 1ns / 1ps

module apb_bridge_tb;

  localparam real CORE_HALF = 6.061;
  localparam real CORE_PERIOD = 2 * CORE_HALF;
  localparam real APB_PERIOD = 20.0;
  localparam logic [31:0] ID_VALUE = 32'h4D535442;

  // access phase limits of the interface, in pclk cycles
  localparam int ACCESS_CYCLES = 10;
  localparam int DSC_ACCESS_CYCLES = 22;
  localparam int HANG_CYCLES = 200;

  // registers of the stand-in
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h008;
  localparam logic [11:0] UNUSED_ADDRESS = 12'h030;
  localparam logic [11:0] RATE_ADDRESS = 12'h104;
  localparam logic [11:0] DSC_ADDRESS = 12'h10C;
  localparam logic [31:0] DSC_FIELDS = 32'h03FF_1FFF;

  // The multiplier of a DSC write keeps the acknowledge low for this many
  // edges after the write takes effect, as the register block does.
  localparam int DSC_BUSY_EDGES = 21;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n;
  logic presetn;
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  mstb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  mstb_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_sync_n)
  );

  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  mstb_apb_bridge u_bridge (
    .pclk          (pclk),
    .rst_n         (apb_rst_sync_n),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .core_clk      (core_clk),
    .core_in_reset (!core_rst_sync_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  // register block stand-in
  // A request is sampled at edge S, a write takes effect at S + 1 and the
  // answer is formed at S + 2, as in the register block.
  logic        request_q = 1'b0;
  logic        select_q = 1'b0;
  logic        response_q = 1'b0;
  logic        busy_q = 1'b0;
  logic [4:0]  busy_count_q = '0;
  logic        write_q = 1'b0;
  logic [11:0] address_q = '0;
  logic [31:0] wdata_q = '0;
  logic [31:0] rdata_q = '0;
  logic        error_q = 1'b0;
  logic [1:0]  ctrl_q = '0;
  logic [15:0] rate_q = '0;
  logic [31:0] dsc_q = '0;

  logic [31:0] read_value;
  logic        read_error;
  logic        read_only;
  logic        answer_up;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    read_only = 1'b0;
    case (address_q)
      ID_ADDRESS: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
      end
      CTRL_ADDRESS: read_value = {30'd0, ctrl_q};
      RATE_ADDRESS: read_value = {16'd0, rate_q};
      DSC_ADDRESS: read_value = dsc_q;
      default: read_error = 1'b1;
    endcase
  end

  assign answer_up = response_q && !busy_q;

  // what the bench learns of each answer and write
  int          answers;
  logic [31:0] answer_rdata;
  logic        answer_error;
  realtime     write_time;
  realtime     clear_time;

  always @(posedge core_clk) begin
    if (answer_up) begin
      answers++;
      answer_rdata = rdata_q;
      answer_error = error_q;
    end

    if (!core_rst_sync_n) begin
      request_q <= 1'b0;
      select_q <= 1'b0;
      response_q <= 1'b0;
      busy_q <= 1'b0;
      rdata_q <= '0;
      error_q <= 1'b0;
      ctrl_q <= '0;
      rate_q <= '0;
      dsc_q <= '0;
      clear_time = $realtime;
    end else begin
      request_q <= reg_req;
      select_q <= request_q;
      if (reg_req) begin
        write_q <= reg_write;
        address_q <= reg_addr;
        wdata_q <= reg_wdata;
      end

      if (request_q && write_q && !read_error && !read_only) begin
        write_time = $realtime;
        case (address_q)
          CTRL_ADDRESS: ctrl_q <= wdata_q[1:0];
          RATE_ADDRESS: rate_q <= wdata_q[15:0];
          default: begin
            dsc_q <= wdata_q & DSC_FIELDS;
            busy_q <= 1'b1;
            busy_count_q <= 5'(DSC_BUSY_EDGES - 1);
          end
        endcase
      end else if (busy_q) begin
        if (busy_count_q == 0) begin
          busy_q <= 1'b0;
        end else begin
          busy_count_q <= busy_count_q - 5'd1;
        end
      end

      if (select_q) begin
        response_q <= 1'b1;
        rdata_q <= read_value;
        error_q <= read_error || (write_q && read_only);
      end else if (answer_up) begin
        response_q <= 1'b0;
      end
    end
  end

  // setup window of the reset
  // At the first edge in reset, each bit behind the answer (response and
  // busy flags, read data, error) shows its old or its cleared value, drawn
  // per bit. A flop that samples a register clearing inside its setup window
  // can take either, and the flops of one answer need not agree.
  logic        first_edge = 1'b0;
  logic [31:0] keep_rdata;
  logic [2:0]  keep_flags;
  int          answer_edges;

  always @(negedge core_rst_sync_n) begin
    first_edge = 1'b1;
    keep_rdata = $urandom;
    keep_flags = 3'($urandom);
  end

  always @(posedge core_clk) begin
    if (!core_rst_sync_n && first_edge) begin
      first_edge <= 1'b0;
      answer_edges += (response_q || busy_q);
    end
  end

  assign reg_ack = first_edge ? (response_q && keep_flags[0] && !(busy_q && keep_flags[1])) : answer_up;
  assign reg_rdata = first_edge ? (rdata_q & keep_rdata) : rdata_q;
  assign reg_error = first_edge ? (error_q && keep_flags[2]) : error_q;

  // APB ports never unknown
  int failures;
  int apb_samples;

  always @(negedge pclk) begin
    if (apb_rst_sync_n === 1'b1) begin
      apb_samples++;
      if ($isunknown({apb_ready, apb_slverr})) begin
        failures++;
        if (failures <= 40) begin
          $display("FAIL %0.1f ns: apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr);
        end
      end
    end
  end

  // APB3 transfer
  bit      transfer_over;
  realtime end_time;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output int cycles, output bit ended, output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_ready !== 1'b1 && cycles < HANG_CYCLES);
    ended = apb_ready === 1'b1;
    end_time = $realtime;
    read_data = apb_rdata;
    error = apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    transfer_over = 1'b1;
  endtask

  // Asserts core_rst_n `lead` ns before edge S + offset, where the request
  // is sampled at edge S, and releases it after `hold` edges.
  realtime reset_time;

  task automatic core_reset(input int offset, input real lead, input int hold);
    do begin
      @(posedge core_clk);
    end while (reg_req !== 1'b1 && !transfer_over);
    if (transfer_over) begin
      return;
    end
    repeat (offset - 1) @(posedge core_clk);
    #(CORE_PERIOD - lead);
    core_rst_n = 1'b0;
    reset_time = $realtime;
    repeat (hold) @(posedge core_clk);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
  endtask

  // One checked transfer, with a core reset unless offset is 0. It must end
  // in time with the answer that the registers formed, or with apb_slverr,
  // read data 0 and no write kept.
  int transfers;
  int reset_ends;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [31:0] expected_rdata, input bit expected_error,
                          input int offset, input real lead, input int hold);
    int          cycles;
    int          limit;
    int          start_answers;
    realtime     start_time;
    logic [31:0] read_data;
    logic        error;
    bit          ended;
    bit          formed;
    bit          reset_met;
    bit          write_kept;
    bit          answered;
    bit          reset_end;
    string       label;
    string       fault;

    transfers++;
    limit = (write && address == DSC_ADDRESS) ? DSC_ACCESS_CYCLES : ACCESS_CYCLES;
    start_answers = answers;
    start_time = $realtime;
    transfer_over = 1'b0;
    fork
      access(write, address, data, cycles, ended, read_data, error);
      if (offset > 0) begin
        core_reset(offset, lead, hold);
      end
    join

    formed = answers != start_answers;
    write_kept = write_time > start_time && write_time > clear_time;
    answered = formed && error === answer_error && error === expected_error
            && (write || read_data === expected_rdata);
    reset_met = reset_time > start_time && reset_time < end_time;
    reset_end = reset_met && error === 1'b1 && read_data === 32'd0 && !write_kept;
    if (offset > 0) begin
      label = $sformatf("%s 0x%03h, core reset %0.1f ns before edge %0d after the request",
                        write ? "write" : "read", address, lead, offset);
    end else begin
      label = $sformatf("%s 0x%03h", write ? "write" : "read", address);
    end

    fault = "";
    if (!ended) begin
      fault = $sformatf("no apb_ready in %0d cycles", cycles);
    end else if ($isunknown({error, read_data})) begin
      fault = $sformatf("apb_slverr %b, read data %h", error, read_data);
    end else if (!answered && !reset_end) begin
      if (!error && !formed) begin
        fault = "OKAY without an answer from the registers";
      end else if (!error && expected_error) begin
        fault = "OKAY where the registers answered with an error";
      end else if (!error) begin
        fault = $sformatf("OKAY with read data 0x%08h, expected 0x%08h", read_data, expected_rdata);
      end else if (!reset_met) begin
        fault = $sformatf("apb_slverr with read data 0x%08h and no core reset", read_data);
      end else if (write_kept) begin
        fault = "apb_slverr with the write done";
      end else begin
        fault = $sformatf("apb_slverr with read data 0x%08h", read_data);
      end
    end else if (cycles > limit) begin
      fault = $sformatf("apb_ready after %0d cycles, over %0d", cycles, limit);
    end
    reset_ends += (reset_end && !answered);

    if (fault != "") begin
      failures++;
      if (failures <= 40) begin
        $display("FAIL transfer %0d, %s: %s", transfers, label, fault);
      end
    end

    // A bridge that never answers is freed by presetn.
    if (!ended) begin
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      presetn = 1'b1;
      repeat (12) @(posedge pclk);
    end

    wait (core_rst_n === 1'b1 && core_rst_sync_n === 1'b1);
    repeat (6) @(posedge core_clk);
  endtask

  // Each access once without a reset, then with the reset swept across the
  // cycles around its answer.
  localparam real LEADS [4] = '{0.3, 4.2, 8.1, 11.7};

  task automatic sweep(input bit write, input logic [11:0] address, input logic [31:0] data,
                       input logic [31:0] expected_rdata, input bit expected_error, input int last_offset);
    for (int offset = 0; offset <= last_offset; offset++) begin
      foreach (LEADS[lead]) begin
        if (!write && address == RATE_ADDRESS) begin
          transfer(1'b1, RATE_ADDRESS, data, '0, 1'b0, 0, 0.0, 0);
        end
        transfer(write, address, data, expected_rdata, expected_error, offset, LEADS[lead], 1 + $urandom_range(5));
        if (offset == 0) begin
          break;
        end
      end
    end
  endtask

  logic [15:0] rate;
  logic [31:0] dsc;

  initial begin
    #1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge core_clk);
    #2.3 presetn = 1'b1;
    #3.1 core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    rate = 16'($urandom) | 16'h8001;
    dsc = $urandom | 32'h0200_1001;

    sweep(1'b0, ID_ADDRESS, '0, ID_VALUE, 1'b0, 8);
    sweep(1'b0, RATE_ADDRESS, {16'd0, rate}, {16'd0, rate}, 1'b0, 8);
    sweep(1'b0, UNUSED_ADDRESS, '0, '0, 1'b1, 8);
    sweep(1'b1, CTRL_ADDRESS, 32'h3, '0, 1'b0, 8);
    sweep(1'b1, RATE_ADDRESS, {16'd0, rate}, '0, 1'b0, 8);
    sweep(1'b1, ID_ADDRESS, 32'hFFFF_FFFF, '0, 1'b1, 8);
    sweep(1'b1, DSC_ADDRESS, dsc, '0, 1'b0, DSC_BUSY_EDGES + 4);

    if (reset_ends == 0 || answer_edges == 0 || apb_samples == 0) begin
      $display("FAIL the sweep did not get through: %0d transfers ended by the reset, %0d resets at an answer, %0d APB samples",
               reset_ends, answer_edges, apb_samples);
      failures++;
    end
    if (failures > 0) begin
      $display("FAIL %0d failures in %0d transfers", failures, transfers);
      $error("APB bridge under a core reset");
    end else begin
      $display("PASS %0d transfers, %0d ended by the core reset, %0d resets at an edge with an answer pending",
               transfers, reset_ends, answer_edges);
    end
    $finish;
  end

endmodule
