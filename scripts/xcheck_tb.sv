// No control output of mstb is unknown once its reset has acted
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 12.121;
  localparam real LANE_PERIOD = 14.814;
  localparam real APB_PERIOD = 20.0;
  localparam logic [31:0] ID_VALUE = 32'h4D535442;

  logic       core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic       pclk = 1'b0;
  logic       core_rst_n;
  logic [3:0] rx_rst_n;
  logic       presetn;

  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic port0_valid;
  logic port0_mtp_start;
  logic port1_valid;
  logic port1_mtp_start;

  // clocks, the lanes a quarter period apart
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_clock
    initial begin
      #(LANE_PERIOD * lane / 4);
      forever #(LANE_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  mstb u_mstb (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk0         (rx_clk[0]),
    .rx_rst0_n       (rx_rst_n[0]),
    .lane0_data      (32'd0),
    .lane0_k         (4'd0),
    .lane0_valid     (1'b1),
    .rx_clk1         (rx_clk[1]),
    .rx_rst1_n       (rx_rst_n[1]),
    .lane1_data      (32'd0),
    .lane1_k         (4'd0),
    .lane1_valid     (1'b1),
    .rx_clk2         (rx_clk[2]),
    .rx_rst2_n       (rx_rst_n[2]),
    .lane2_data      (32'd0),
    .lane2_k         (4'd0),
    .lane2_valid     (1'b1),
    .rx_clk3         (rx_clk[3]),
    .rx_rst3_n       (rx_rst_n[3]),
    .lane3_data      (32'd0),
    .lane3_k         (4'd0),
    .lane3_valid     (1'b1),
    .port0_data      (),
    .port0_k         (),
    .port0_chunk_end (),
    .port0_mtp_start (port0_mtp_start),
    .port0_valid     (port0_valid),
    .port0_ready     (1'b1),
    .port1_data      (),
    .port1_k         (),
    .port1_chunk_end (),
    .port1_mtp_start (port1_mtp_start),
    .port1_valid     (port1_valid),
    .port1_ready     (1'b1),
    .osd_in          (257'd0),
    .osd_out         (),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (9'd0),
    .scan_out        ()
  );

  // Checks start once the reset of the outputs' domain has seen a clock
  // edge, and then hold at every edge for the rest of the run.
  bit core_armed;
  bit apb_armed;
  int core_samples;
  int valid_samples;
  int apb_samples;
  int unknowns;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_armed <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_armed <= 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      valid_samples += (port0_valid === 1'b1 && port1_valid === 1'b1);
      if ($isunknown({port0_valid, port0_mtp_start, port1_valid, port1_mtp_start})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("FAIL %0.1f ns: port0_valid %b port0_mtp_start %b port1_valid %b port1_mtp_start %b", $realtime,
                   port0_valid, port0_mtp_start, port1_valid, port1_mtp_start);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown({apb_ready, apb_slverr})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("FAIL %0.1f ns: apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr);
        end
      end
    end
  end

  // APB3 transfer; gives up after 200 cycles without apb_ready
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_ready !== 1'b1 && wait_cycles < 200);
    read_data = apb_rdata;
    error = apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    if (apb_ready !== 1'b1) begin
      $display("FAIL access to 0x%03h never ended", address);
      unknowns++;
    end
  endtask

  task automatic enable_ports;
    logic [31:0] read_data;
    logic error;
    access(1'b1, 12'h008, 32'h3, read_data, error);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  logic [31:0] read_data;
  logic        error;
  int          id_reads;

  initial begin
    // every reset from the start, released apart
    #1;
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    presetn = 1'b0;
    core_cycles(8);
    #3.1 rx_rst_n = 4'b1111;
    core_cycles(3);
    #1.7 presetn = 1'b1;
    core_cycles(2);
    #2.3 core_rst_n = 1'b1;
    core_cycles(20);

    access(1'b0, 12'h000, '0, read_data, error);
    id_reads += (read_data === ID_VALUE && error === 1'b0);
    enable_ports();
    core_cycles(60);

    // each reset alone, in traffic
    #4.4 core_rst_n = 1'b0;
    access(1'b0, 12'h000, '0, read_data, error);
    core_cycles(10);
    #2.9 core_rst_n = 1'b1;
    core_cycles(20);
    enable_ports();
    core_cycles(40);

    for (int lane = 0; lane < 4; lane++) begin
      #5.2 rx_rst_n[lane] = 1'b0;
      core_cycles(12);
      #1.3 rx_rst_n[lane] = 1'b1;
      core_cycles(30);
    end

    @(posedge pclk);
    #3.3 presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #1.1 presetn = 1'b1;
    access(1'b0, 12'h000, '0, read_data, error);
    id_reads += (read_data === ID_VALUE && error === 1'b0);
    core_cycles(60);

    if (id_reads != 2 || valid_samples == 0 || apb_samples == 0) begin
      $display("FAIL the run did not get through: %0d ID reads of 2, %0d samples with both ports valid, %0d APB samples",
               id_reads, valid_samples, apb_samples);
      unknowns++;
    end
    if (unknowns > 0) begin
      $error("%0d unknown control outputs or failed steps", unknowns);
    end else begin
      $display("PASS no unknown control output in %0d core samples (%0d with both ports valid) and %0d APB samples",
               core_samples, valid_samples, apb_samples);
    end
    $finish;
  end

endmodule
