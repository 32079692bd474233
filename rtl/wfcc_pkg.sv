// Whimbrel-FCC package

package wfcc_pkg;

  // Sizing
  localparam int IFFT_POINTS = 16;
  localparam int IFFT_LOG2 = $clog2(IFFT_POINTS);
  localparam int CARRIERS = 4;
  localparam int MEMORIES = 11;

  // Memory BIST bus, broadcast from the sequencer to every collar
  typedef struct packed {
    logic       hold;
    logic       en;
    logic       port_b;
    logic       men;
    logic       wen;
    logic       ren;
    logic [7:0] addr;
    logic       data;
    logic       clear;
  } bist_bus_t;

  // Configuration bank as the clk side holds it
  typedef struct packed {
    logic                  loop_en;
    logic [7:0]            pilot_bin;
    logic [3:0]            kp;
    logic [3:0]            ki;
    logic [23:0]           slope_set;
    logic [3:0]            carrier_en;
    logic [3:0][7:0]       carrier_start;
    logic [3:0][2:0]       carrier_size;
  } cfg_t;

endpackage
