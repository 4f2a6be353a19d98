module apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_rst_pin_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        enable,
  output logic        inv_start,
  input  logic        inv_done,
  input  logic        sweep_busy,
  input  logic [7:0]  olt_occupancy,
  input  logic [2:0]  hit_events,
  input  logic [2:0]  miss_events,
  input  logic        wt_event,
  input  logic        sd_event
);

  localparam logic [31:0] ID_VALUE = 32'h4C31_0001;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_HITS = 12'h010;
  localparam logic [11:0] ADDR_MISSES = 12'h014;
  localparam logic [11:0] ADDR_WRITETHROUGHS = 12'h018;
  localparam logic [11:0] ADDR_SHOOTDOWNS = 12'h01C;

  localparam int SNAPSHOT_BITS = 1 + 8 + 4 * 32;

  logic                     ctrl_enable;
  logic                     enable_core;
  logic                     apb_running;
  logic                     invalidate_pending;
  logic                     invalidate_write;
  logic                     sample;
  logic                     complete;
  logic                     write_ctrl;
  logic                     mapped;
  logic                     writable;
  logic                     error;
  logic [31:0]              read_value;
  logic [31:0]              hits;
  logic [31:0]              misses;
  logic [31:0]              writethroughs;
  logic [31:0]              shootdowns;
  logic [SNAPSHOT_BITS-1:0] live;
  logic [SNAPSHOT_BITS-1:0] seen;
  logic                     seen_busy;
  logic [7:0]               seen_occupancy;
  logic [31:0]              seen_hits;
  logic [31:0]              seen_misses;
  logic [31:0]              seen_writethroughs;
  logic [31:0]              seen_shootdowns;

  // apb transfer
  assign sample = apb_psel && !(apb_penable && apb_pready);
  assign complete = apb_psel && apb_penable && apb_pready;
  assign write_ctrl = complete && apb_pwrite && apb_paddr == ADDR_CTRL;
  assign invalidate_write = write_ctrl && apb_pwdata[1];

  // register map
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    case (apb_paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {30'd0, invalidate_pending, ctrl_enable};
        writable = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {16'd0, seen_occupancy, 7'd0, seen_busy};
      end
      ADDR_HITS: begin
        read_value = seen_hits;
      end
      ADDR_MISSES: begin
        read_value = seen_misses;
      end
      ADDR_WRITETHROUGHS: begin
        read_value = seen_writethroughs;
      end
      ADDR_SHOOTDOWNS: begin
        read_value = seen_shootdowns;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign error = !mapped || (apb_pwrite && !writable);

  // read data and error are taken in the setup phase, so pready stays low for the first cycle after reset
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      ctrl_enable <= 1'b1;
    end else begin
      apb_pready <= 1'b1;
      if (sample) begin
        apb_prdata <= (error || apb_pwrite) ? '0 : read_value;
        apb_pslverr <= error;
      end
      if (write_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
    end
  end

  // the apb registers are unknown until their own reset has passed its synchronizer, so the core side ignores the
  // apb domain while the reset pin reads low
  sync_2ff u_apb_reset_sync (
    .clk(clk),
    .d  (apb_rst_pin_n),
    .q  (apb_running)
  );

  // enable crosses as a level
  sync_2ff u_enable_sync (
    .clk(clk),
    .d  (ctrl_enable),
    .q  (enable_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_core || !apb_running;
    end
  end

  regs_invalidate u_invalidate (
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .write      (invalidate_write),
    .pending    (invalidate_pending),
    .clk        (clk),
    .rst_n      (rst_n),
    .apb_running(apb_running),
    .start      (inv_start),
    .done       (inv_done)
  );

  // event counters
  regs_counter #(
    .STEP_BITS(3)
  ) u_hits (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (hit_events),
    .count  (hits)
  );

  regs_counter #(
    .STEP_BITS(3)
  ) u_misses (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (miss_events),
    .count  (misses)
  );

  regs_counter #(
    .STEP_BITS(1)
  ) u_writethroughs (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (wt_event),
    .count  (writethroughs)
  );

  regs_counter #(
    .STEP_BITS(1)
  ) u_shootdowns (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .step   (sd_event),
    .count  (shootdowns)
  );

  // status and counters back to the apb side
  assign live = {sweep_busy, olt_occupancy, hits, misses, writethroughs, shootdowns};

  regs_snapshot #(
    .WIDTH(SNAPSHOT_BITS)
  ) u_snapshot (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .apb_running(apb_running),
    .source     (live),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .held       (seen)
  );

  assign {seen_busy, seen_occupancy, seen_hits, seen_misses, seen_writethroughs, seen_shootdowns} = seen;

endmodule
