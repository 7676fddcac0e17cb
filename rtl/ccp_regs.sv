// Register port and its two crossings. Requests are served by a four-phase handshake on reg_clk;
// a write to CONTROL or PIC_WIDTH flips a send toggle, the core loads its copy when the
// synchronized toggle differs from its acknowledge toggle, and the write is acknowledged once
// that acknowledge comes back. STATUS travels the other way by the same scheme. Each receiving
// half is reset by the sending side's reset, so both halves restart matched.
module ccp_regs (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        status_rx_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        cfg_rx_reset,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cfg_fusion_en,
  output logic        cfg_ipf_en,
  output logic [13:0] cfg_pic_width,
  input  logic [15:0] status_components,
  input  logic        status_width_error,
  input  logic        status_reserved_cmd
);

  localparam logic [3:0]  ADDR_CONTROL   = 4'd0;
  localparam logic [3:0]  ADDR_PIC_WIDTH = 4'd1;
  localparam logic [3:0]  ADDR_STATUS    = 4'd2;
  localparam logic [3:0]  ADDR_ID        = 4'd3;
  localparam logic [1:0]  CONTROL_RESET  = 2'b11;
  localparam logic [13:0] WIDTH_RESET    = 14'd8192;
  localparam logic [31:0] ID_VALUE       = 32'h4D43_5001;

  // request inputs, registered behind the pins
  logic        request;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [13:0] request_wdata;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata[13:0];
  end

  // registers and handshake
  logic [1:0]  control;
  logic [13:0] pic_width;
  logic        cfg_send_toggle;
  logic        cfg_ack_toggle;
  logic        cfg_ack_synced;
  logic        acknowledge;
  logic        waiting;
  logic        new_request;
  logic        config_write;
  logic [17:0] status_copy;
  logic [31:0] read_value;

  // the acknowledge falls in the first cycle of a register reset
  assign reg_ack = acknowledge & ~reg_reset;
  assign new_request = request & ~acknowledge & ~waiting;
  assign config_write = request_write & ((request_addr == ADDR_CONTROL) | (request_addr == ADDR_PIC_WIDTH));

  always_comb begin
    case (request_addr)
      ADDR_CONTROL:   read_value = {30'd0, control};
      ADDR_PIC_WIDTH: read_value = {18'd0, pic_width};
      ADDR_STATUS:    read_value = {14'd0, status_copy};
      ADDR_ID:        read_value = ID_VALUE;
      default:        read_value = 32'd0;
    endcase
  end

  ccp_sync u_sync_cfg_ack (
    .clk(reg_clk),
    .d  (cfg_ack_toggle),
    .q  (cfg_ack_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      control <= CONTROL_RESET;
      pic_width <= WIDTH_RESET;
      cfg_send_toggle <= 1'b0;
      waiting <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (new_request & config_write) begin
        cfg_send_toggle <= ~cfg_send_toggle;
        waiting <= 1'b1;
        if (request_addr == ADDR_CONTROL) begin
          control <= request_wdata[1:0];
        end else begin
          pic_width <= request_wdata[13:0];
        end
      end else if (new_request) begin
        acknowledge <= 1'b1;
      end else if (waiting & (cfg_ack_synced == cfg_send_toggle)) begin
        waiting <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge & ~request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (new_request & ~request_write) begin
      reg_rdata <= read_value;
    end
  end

  // configuration receiver on clk, reset by the register side's reset
  logic cfg_toggle_synced;
  logic cfg_load;

  ccp_sync u_sync_cfg_toggle (
    .clk(clk),
    .d  (cfg_send_toggle),
    .q  (cfg_toggle_synced)
  );

  logic cfg_copy_clk;

  assign cfg_load = cfg_toggle_synced != cfg_ack_toggle;

  always_ff @(posedge clk) begin
    if (cfg_rx_reset) begin
      cfg_ack_toggle <= 1'b0;
    end else if (cfg_load) begin
      cfg_ack_toggle <= cfg_toggle_synced;
    end
  end

  // the copy is taken from the held registers while the toggle says they are stable
  ccp_clock_gate u_cfg_copy_gate (
    .clk        (clk),
    .enable     (cfg_load | cfg_rx_reset),
    .test_enable(scan_en),
    .gated_clk  (cfg_copy_clk)
  );

  always_ff @(posedge cfg_copy_clk) begin
    if (cfg_rx_reset) begin
      cfg_fusion_en <= CONTROL_RESET[0];
      cfg_ipf_en <= CONTROL_RESET[1];
      cfg_pic_width <= WIDTH_RESET;
    end else begin
      cfg_fusion_en <= control[0];
      cfg_ipf_en <= control[1];
      cfg_pic_width <= pic_width;
    end
  end

  // status sender on clk
  logic [17:0] status_live;
  logic [17:0] status_snapshot;
  logic        status_send_toggle;
  logic        status_ack_toggle;
  logic        status_ack_synced;
  logic        status_send;

  assign status_live = {status_reserved_cmd, status_width_error, status_components};
  assign status_send = (status_ack_synced == status_send_toggle) & (status_live != status_snapshot);

  ccp_sync u_sync_status_ack (
    .clk(clk),
    .d  (status_ack_toggle),
    .q  (status_ack_synced)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_send_toggle <= 1'b0;
    end else if (status_send) begin
      status_send_toggle <= ~status_send_toggle;
    end
  end

  logic status_snapshot_clk;

  ccp_clock_gate u_status_snapshot_gate (
    .clk        (clk),
    .enable     (status_send | core_reset),
    .test_enable(scan_en),
    .gated_clk  (status_snapshot_clk)
  );

  always_ff @(posedge status_snapshot_clk) begin
    if (core_reset) begin
      status_snapshot <= 18'd0;
    end else begin
      status_snapshot <= status_live;
    end
  end

  // status receiver on reg_clk, reset by the core's reset
  logic status_toggle_synced;
  logic status_load;
  logic status_copy_clk;

  ccp_sync u_sync_status_toggle (
    .clk(reg_clk),
    .d  (status_send_toggle),
    .q  (status_toggle_synced)
  );

  assign status_load = status_toggle_synced != status_ack_toggle;

  always_ff @(posedge reg_clk) begin
    if (status_rx_reset) begin
      status_ack_toggle <= 1'b0;
    end else if (status_load) begin
      status_ack_toggle <= status_toggle_synced;
    end
  end

  ccp_clock_gate u_status_copy_gate (
    .clk        (reg_clk),
    .enable     (status_load | status_rx_reset),
    .test_enable(scan_en),
    .gated_clk  (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    if (status_rx_reset) begin
      status_copy <= 18'd0;
    end else begin
      status_copy <= status_snapshot;
    end
  end

endmodule
