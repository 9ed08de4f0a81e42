module kolda_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic [2:0]  status,
  output logic        launch,
  output logic [3:0]  launch_index,
  output logic        launch_write,
  output logic        complete,
  input  logic        free,
  input  logic        acknowledged,
  input  logic        refused,
  input  logic        core_held,
  input  logic [31:0] read_data
);

  localparam logic [2:0] STATE_IDLE      = 3'd0;
  localparam logic [2:0] STATE_LAUNCH    = 3'd1;
  localparam logic [2:0] STATE_WAIT      = 3'd2;
  localparam logic [2:0] STATE_ERROR     = 3'd3;
  localparam logic [2:0] STATE_ERROR_END = 3'd4;

  logic [2:0] state;
  logic       selected;
  logic [3:0] index;
  logic       word;
  logic       mapped;
  logic       is_config;
  logic       is_status;
  logic       rejected;
  logic       accepting;
  logic       unused_htrans;

  // address decode, BUSY and IDLE alike
  assign unused_htrans = ahb_htrans[0];
  assign index     = ahb_haddr[5:2];
  assign word      = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign is_config = (index == 4'd0);
  assign is_status = (index == 4'd1);
  assign mapped    = (ahb_haddr[11:6] == 6'd0) && (index != 4'd3) && (index < 4'd12);
  assign rejected  = !word || !mapped || (ahb_hwrite && !is_config);
  assign selected  = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign accepting = (state == STATE_IDLE) || (state == STATE_ERROR_END);

  // transfer state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_LAUNCH: begin
          if (core_held) begin
            state <= STATE_ERROR;
          end else if (free) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (acknowledged) begin
            state <= refused ? STATE_ERROR : STATE_IDLE;
          end else if (core_held) begin
            state <= STATE_ERROR;
          end
        end
        STATE_ERROR: begin
          state <= STATE_ERROR_END;
        end
        default: begin
          if (!selected) begin
            state <= STATE_IDLE;
          end else if (rejected) begin
            state <= STATE_ERROR;
          end else if (is_status) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_LAUNCH;
          end
        end
      endcase
    end
  end

  // address phase of a core-domain transfer
  always_ff @(posedge hclk) begin
    if (accepting && selected) begin
      launch_index <= index;
      launch_write <= ahb_hwrite;
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (accepting && selected && is_status) begin
      ahb_hrdata <= {29'd0, status};
    end else if (state == STATE_WAIT && acknowledged) begin
      ahb_hrdata <= read_data;
    end
  end

  assign launch   = hresetn && (state == STATE_LAUNCH) && !core_held && free;
  assign complete = (state == STATE_WAIT) && (acknowledged || core_held);

  assign ahb_hreadyout = accepting;
  assign ahb_hresp     = (state == STATE_ERROR) || (state == STATE_ERROR_END);

endmodule
