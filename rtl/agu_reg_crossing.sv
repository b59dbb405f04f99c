// Core register crossing

module agu_reg_crossing (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic        write,
  input  logic [2:0]  index,
  input  logic [31:0] wdata,
  output logic        core_ready,
  output logic        idle,
  output logic        done,
  output logic [31:0] rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [2:0]  acc_index,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  logic        req_q;
  logic        write_q;
  logic [2:0]  index_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        epoch_sync;
  logic        epoch_ack_q;
  logic        req_sync;
  logic        epoch_ack_sync;
  logic        ack_q;
  logic        ready_q;
  logic        epoch_q;
  logic [31:0] rdata_q;

  // Request, fabric side. A fabric reset alone must not drop a request
  // that the core may already have seen, so the request is cleared by
  // reset only while the core side is closed too.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n && !core_ready) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (abort || ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // hold address and data for the whole handshake
  always_ff @(posedge fab_clk) begin
    if (start) begin
      write_q <= write;
      index_q <= index;
      wdata_q <= wdata;
    end
  end

  agu_sync u_ack_sync (
    .clk (fab_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  agu_sync u_ready_sync (
    .clk (fab_clk),
    .d   (ready_q),
    .q   (core_ready)
  );

  agu_sync u_epoch_sync (
    .clk (fab_clk),
    .d   (epoch_q),
    .q   (epoch_sync)
  );

  // Acknowledge the core side's epoch only while the core side shows
  // closed and no request stands, so that every request raised before a
  // core reset has been withdrawn, and answered ERROR, first.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      epoch_ack_q <= 1'b0;
    end else if (!core_ready && !req_q) begin
      epoch_ack_q <= epoch_sync;
    end
  end

  assign idle = !req_q && !ack_sync;
  assign done = req_q && ack_sync;
  assign rdata = rdata_q;

  // Acknowledge, core side
  agu_sync u_req_sync (
    .clk (core_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  agu_sync u_epoch_ack_sync (
    .clk (core_clk),
    .d   (epoch_ack_q),
    .q   (epoch_ack_sync)
  );

  // Ask for a new epoch at each core reset. The last edge in reset takes
  // the inverse of what the fabric side has acknowledged so far, so an
  // acknowledge still on its way from an earlier reset cannot open the
  // crossing.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      epoch_q <= !epoch_ack_sync;
    end
  end

  // Close the crossing at once on a core reset, without a clock edge, since
  // the core clock stops while the PLL is held in reset. It opens when the
  // epoch is acknowledged and the old request has gone.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else if ((epoch_ack_sync == epoch_q) && !req_sync) begin
      ready_q <= 1'b1;
    end
  end

  assign acc_valid = req_sync && !ack_q && ready_q;
  assign acc_write = write_q;
  assign acc_index = index_q;
  assign acc_wdata = wdata_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !ready_q) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
    end
  end

  // read data stays stable until the next request
  always_ff @(posedge core_clk) begin
    if (acc_valid) begin
      rdata_q <= acc_rdata;
    end
  end

endmodule
