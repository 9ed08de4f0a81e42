module kolda_reg_block (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_in_reset,
  input  logic        scan_en,
  input  logic        ev_request,
  input  logic        ev_line,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_merge,
  input  logic        ev_fill_beat,
  input  logic        ev_replay,
  input  logic        ev_dropped_beat,
  input  logic [4:0]  outstanding,
  input  logic        idle,
  input  logic        invalidate_busy,
  output logic        cfg_enable,
  output logic        cfg_invalidate
);

  logic [2:0]  status;
  logic        fill_error;
  logic        launch;
  logic [3:0]  launch_index;
  logic        launch_write;
  logic        complete;
  logic        free;
  logic        acknowledged;
  logic        refused;
  logic        core_held;
  logic [31:0] read_data;
  logic        access;
  logic [3:0]  access_index;
  logic        access_write;
  logic [3:0]  access_data;
  logic [31:0] read_value;

  // scan_en has no use in RTL because the block has no clock gate, and only CONFIG bits [3:0] are written
  logic unused;
  assign unused = ^{scan_en, ahb_hwdata[31:4]};

  kolda_ahb_slave u_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .status        (status),
    .launch        (launch),
    .launch_index  (launch_index),
    .launch_write  (launch_write),
    .complete      (complete),
    .free          (free),
    .acknowledged  (acknowledged),
    .refused       (refused),
    .core_held     (core_held),
    .read_data     (read_data)
  );

  kolda_reg_status u_status (
    .hclk          (hclk),
    .idle          (idle),
    .fill_error    (fill_error),
    .core_in_reset (core_in_reset),
    .status        (status)
  );

  kolda_reg_handshake u_handshake (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .launch        (launch),
    .launch_index  (launch_index),
    .launch_write  (launch_write),
    .launch_data   (ahb_hwdata[3:0]),
    .complete      (complete),
    .free          (free),
    .acknowledged  (acknowledged),
    .refused       (refused),
    .core_held     (core_held),
    .read_data     (read_data),
    .clk           (clk),
    .reset_n       (reset_n),
    .core_in_reset (core_in_reset),
    .access        (access),
    .access_index  (access_index),
    .access_write  (access_write),
    .access_data   (access_data),
    .read_value    (read_value)
  );

  kolda_reg_core u_core (
    .clk             (clk),
    .reset_n         (reset_n),
    .access          (access),
    .access_index    (access_index),
    .access_write    (access_write),
    .access_data     (access_data),
    .read_value      (read_value),
    .ev_request      (ev_request),
    .ev_line         (ev_line),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_merge        (ev_merge),
    .ev_fill_beat    (ev_fill_beat),
    .ev_replay       (ev_replay),
    .ev_dropped_beat (ev_dropped_beat),
    .outstanding     (outstanding),
    .invalidate_busy (invalidate_busy),
    .cfg_enable      (cfg_enable),
    .cfg_invalidate  (cfg_invalidate),
    .fill_error      (fill_error)
  );

endmodule
