package spray_pa_pkg;

  localparam int SLOT_BITS = 10;
  localparam int SEQ_BITS = 11;
  localparam int SLOTS = 1024;
  localparam int VERTEX_BITS = 256;
  localparam int LANES = 6;
  localparam int PORT_REGS = 4;
  localparam int VERTEX_MACROS = 16;
  localparam int TABLE_MACROS = 4;

  // topology codes of rs_topology
  localparam logic [2:0] TOPO_LIST = 3'd0;
  localparam logic [2:0] TOPO_STRIP = 3'd1;
  localparam logic [2:0] TOPO_FAN = 3'd2;
  localparam logic [2:0] TOPO_LIST_ADJ = 3'd3;
  localparam logic [2:0] TOPO_STRIP_ADJ = 3'd4;

  // reference beat, as registered at R0 and held in the reference queue
  typedef struct packed {
    logic [5:0][9:0] slot;
    logic [2:0] count;
    logic [5:0] restart;
    logic [2:0] topology;
    logic end_of_draw;
    logic provoke_last;
  } beat_t;

  // two triangles from the walker; lane 3t+k is triangle t, vertex k
  typedef struct packed {
    logic [1:0] tri_valid;
    logic [5:0][9:0] slot;
    logic [1:0] winding;
    logic [1:0][1:0] provoking;
    logic [5:0] pinned;
    logic [5:0] pin;
    logic unpin;
    logic [5:0] retire_valid;
    logic [5:0][9:0] retire_slot;
    logic end_of_draw;
  } pair_t;

  // broadcast test bus from the BIST controller to every macro wrapper
  typedef struct packed {
    logic select;
    logic enable;
    logic write;
    logic [5:0] address;
    logic invert;
    logic checkerboard;
    logic compare;
    logic clear;
  } bist_bus_t;

  // bank offsets by slot block, chosen by mesh conflict count; written out from
  // `model/bank_map.py 8 --table` and `model/bank_map.py 4 --table`
  localparam logic [2:0] BANK_OFFSET8 [128] = '{
    3'd3, 3'd0, 3'd5, 3'd5, 3'd7, 3'd0, 3'd4, 3'd1,
    3'd2, 3'd4, 3'd4, 3'd7, 3'd1, 3'd2, 3'd5, 3'd5,
    3'd6, 3'd6, 3'd6, 3'd6, 3'd0, 3'd5, 3'd6, 3'd2,
    3'd3, 3'd3, 3'd0, 3'd2, 3'd6, 3'd7, 3'd1, 3'd6,
    3'd7, 3'd3, 3'd6, 3'd7, 3'd2, 3'd5, 3'd2, 3'd6,
    3'd3, 3'd7, 3'd4, 3'd0, 3'd4, 3'd5, 3'd6, 3'd7,
    3'd0, 3'd1, 3'd5, 3'd1, 3'd4, 3'd0, 3'd2, 3'd5,
    3'd7, 3'd3, 3'd0, 3'd3, 3'd7, 3'd0, 3'd2, 3'd4,
    3'd5, 3'd6, 3'd2, 3'd3, 3'd6, 3'd0, 3'd5, 3'd1,
    3'd1, 3'd1, 3'd2, 3'd2, 3'd7, 3'd2, 3'd5, 3'd0,
    3'd0, 3'd2, 3'd3, 3'd4, 3'd0, 3'd2, 3'd7, 3'd0,
    3'd5, 3'd6, 3'd3, 3'd5, 3'd7, 3'd2, 3'd6, 3'd6,
    3'd2, 3'd7, 3'd0, 3'd5, 3'd5, 3'd1, 3'd6, 3'd6,
    3'd3, 3'd6, 3'd1, 3'd3, 3'd6, 3'd1, 3'd1, 3'd5,
    3'd2, 3'd2, 3'd6, 3'd6, 3'd0, 3'd0, 3'd4, 3'd6,
    3'd2, 3'd7, 3'd2, 3'd6, 3'd0, 3'd2, 3'd3, 3'd3
  };

  localparam logic [1:0] BANK_OFFSET4 [256] = '{
    2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3, 2'd3, 2'd0, 2'd0, 2'd1, 2'd2, 2'd2, 2'd3, 2'd3, 2'd0,
    2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3, 2'd0, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1,
    2'd1, 2'd1, 2'd2, 2'd3, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3,
    2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd2, 2'd3, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd2, 2'd3,
    2'd3, 2'd3, 2'd3, 2'd3, 2'd0, 2'd0, 2'd0, 2'd1, 2'd2, 2'd2, 2'd3, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1,
    2'd1, 2'd1, 2'd2, 2'd2, 2'd3, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd3, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1,
    2'd2, 2'd3, 2'd0, 2'd1, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3, 2'd0, 2'd1,
    2'd1, 2'd1, 2'd1, 2'd2, 2'd3, 2'd0, 2'd0, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3,
    2'd3, 2'd0, 2'd1, 2'd1, 2'd1, 2'd2, 2'd3, 2'd3, 2'd3, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0,
    2'd0, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd2, 2'd3, 2'd3, 2'd0, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd0,
    2'd0, 2'd1, 2'd2, 2'd3, 2'd3, 2'd0, 2'd0, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd3,
    2'd3, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd2, 2'd2,
    2'd2, 2'd2, 2'd2, 2'd2, 2'd3, 2'd3, 2'd3, 2'd3, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2,
    2'd2, 2'd2, 2'd3, 2'd3, 2'd3, 2'd3, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd2, 2'd2, 2'd3, 2'd3,
    2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3, 2'd3, 2'd0, 2'd1, 2'd2, 2'd2, 2'd2,
    2'd3, 2'd3, 2'd0, 2'd0, 2'd1, 2'd1, 2'd1, 2'd1, 2'd2, 2'd3, 2'd0, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0
  };

  function automatic logic [2:0] bank_of(input logic [9:0] slot, input int banks);
    if (banks == 8)
      return slot[2:0] + BANK_OFFSET8[slot[9:3]];
    else
      return {1'b0, slot[1:0] + BANK_OFFSET4[slot[9:2]]};
  endfunction

  function automatic logic [1:0] macro_of(input logic [9:0] slot, input int banks);
    if (banks == 8)
      return {1'b0, slot[9]};
    else
      return slot[9:8];
  endfunction

  function automatic logic [5:0] row_of(input logic [9:0] slot, input int banks);
    if (banks == 8)
      return slot[8:3];
    else
      return slot[7:2];
  endfunction

endpackage
