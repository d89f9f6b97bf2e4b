// ----------------------------------------------------------------------------
// tsu_cfg_port.sv          Four-phase register port
// ----------------------------------------------------------------------------

module tsu_cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  // Pins
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Register file
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE = 2'd0,
    PORT_WAIT = 2'd1,
    PORT_ACK  = 2'd2
  } port_state_t;

  port_state_t state_q;
  logic        request;

  tsu_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (request)
  );

  // The fields are only sampled two cycles after cfg_req rose, by which
  // time the host holds them stable. They need no synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= PORT_IDLE;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= 10'd0;
      access_wdata <= 32'd0;
      cfg_ack      <= 1'b0;
      cfg_rdata    <= 32'd0;
    end else begin
      access_valid <= 1'b0;
      case (state_q)
        PORT_IDLE: begin
          if (request) begin
            state_q      <= PORT_WAIT;
            access_valid <= 1'b1;
            access_write <= cfg_write;
            access_addr  <= cfg_addr;
            access_wdata <= cfg_wdata;
          end
        end
        PORT_WAIT: begin
          if (access_done) begin
            state_q   <= PORT_ACK;
            cfg_ack   <= 1'b1;
            cfg_rdata <= access_rdata;
          end
        end
        PORT_ACK: begin
          if (!request) begin
            state_q <= PORT_IDLE;
            cfg_ack <= 1'b0;
          end
        end
        default: begin
          state_q <= PORT_IDLE;
        end
      endcase
    end
  end

endmodule
