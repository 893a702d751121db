// Four-phase register port from clk_cfg into the clk_smp register file.
module bsa_regport (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        smp_reset,        // the clk_smp reset, seen in clk_cfg
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk_smp,
  input  logic        rst_smp,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  logic        request;         // to clk_smp
  logic        request_seen;
  logic        done;            // to clk_cfg
  logic        done_seen;
  logic        busy;
  logic        armed;           // request seen low since the clk_smp reset
  logic        start;
  logic        finish;
  logic [31:0] read_word;       // still while done is high

  // CLK_CFG SIDE
  bsa_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (clk_cfg),
    .async_in (done),
    .sync_out (done_seen)
  );

  // A new access waits for done_seen low, so it never meets the acknowledge of an older one. The clk_smp side
  // acknowledges a request only while it still sees it, and a reset holds request low for at least two cycles
  // (the reset synchronizer), so an access cut by the reset has closed before done_seen is looked at again.
  // A clk_smp reset drops a request that is not yet acknowledged and holds off its acknowledge, which done_seen
  // may still give from before the reset. The request is taken again after the reset and served against the
  // reset values.
  assign start = cfg_req & ~request & ~cfg_ack & ~done_seen & ~smp_reset;
  assign finish = request & ~cfg_ack & done_seen & ~smp_reset;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (cfg_ack ? ~cfg_req : smp_reset) begin
        request <= 1'b0;
      end
      if (finish) begin
        cfg_ack <= 1'b1;
      end else if (~cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // The fields are held from the start of an access until the next one and are left alone by a reset.
  always_ff @(posedge clk_cfg) begin
    if (start) begin
      access_write <= cfg_we;
      access_address <= cfg_addr;
      access_data <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (finish) begin
      cfg_rdata <= read_word;
    end
  end

  // CLK_SMP SIDE
  bsa_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_smp),
    .async_in (request),
    .sync_out (request_seen)
  );

  // One access per request: the strobe, then the read word a cycle later. After a reset the side waits to see
  // the request low, because a request still high then was served before the reset, and its cfg_ack has risen or
  // the clk_cfg side drops it.
  assign access = request_seen & ~busy & ~done & armed;

  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      busy <= 1'b0;
      done <= 1'b0;
      armed <= 1'b0;
    end else begin
      busy <= access;
      done <= request_seen & (busy | done);
      if (!request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (busy) begin
      read_word <= read_data;
    end
  end

endmodule
