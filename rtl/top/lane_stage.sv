module lane_stage (
  input  logic clk,
  input  logic rst_n,

  // broadcasts from the register bus and the wake sequencer
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic rehunt,
  input  logic fast_hunt,
  input  logic tx_lpi,
  input  logic tx_refresh,

  // answer to the register bus
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // to the lane partition
  output logic lane_cfg_req,
  output logic lane_cfg_write,
  output logic [7:0] lane_cfg_addr,
  output logic [31:0] lane_cfg_wdata,
  output logic lane_rehunt,
  output logic lane_fast_hunt,
  output logic lane_tx_lpi,
  output logic lane_tx_refresh,

  // from the lane partition
  input  logic lane_cfg_ack,
  input  logic [31:0] lane_cfg_rdata
);

  // controls, reset to the values of their sources
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cfg_req <= 1'b0;
      lane_rehunt <= 1'b1;
      lane_fast_hunt <= 1'b0;
      lane_tx_lpi <= 1'b1;
      lane_tx_refresh <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      lane_cfg_req <= cfg_req;
      lane_rehunt <= rehunt;
      lane_fast_hunt <= fast_hunt;
      lane_tx_lpi <= tx_lpi;
      lane_tx_refresh <= tx_refresh;
      cfg_ack <= lane_cfg_ack;
    end
  end

  // bus fields and read data
  always_ff @(posedge clk) begin
    lane_cfg_write <= cfg_write;
    lane_cfg_addr <= cfg_addr;
    lane_cfg_wdata <= cfg_wdata;
    cfg_rdata <= lane_cfg_rdata;
  end

endmodule
