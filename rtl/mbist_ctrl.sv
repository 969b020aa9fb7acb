module mbist_ctrl
  import spray_pa_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic start,
  input  logic idle,

  output bist_bus_t bist,
  input  logic [VERTEX_MACROS-1:0] fail_vertex,
  input  logic [TABLE_MACROS-1:0] fail_table,

  output logic running,
  output logic done,
  output logic pass,
  output logic clear_start
);

  localparam int QUIET_CYCLES = 8;
  localparam int GUARD_CYCLES = 4;
  localparam int FINISH_CYCLES = 2;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_QUIET,
    PHASE_SELECT_ON,
    PHASE_MARCH,
    PHASE_SELECT_OFF,
    PHASE_RELEASE,
    PHASE_CLEAR,
    PHASE_FINISH
  } phase_t;

  phase_t phase;
  logic [3:0] count;

  // march position
  logic background;
  logic [2:0] element;
  logic [5:0] row;
  logic second;

  logic two_operations;
  logic descending;
  logic operation_write;
  logic read_invert;
  logic operation_invert;
  logic last_operation;
  bist_bus_t bus_next;
  bist_bus_t bus_q;
  logic select_q;

  // March C-: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign operation_write = (element == 3'd0) || second;
  assign read_invert = (element == 3'd2) || (element == 3'd4);
  assign operation_invert = operation_write ? (element != 3'd0) && !read_invert : read_invert;
  assign last_operation = background && (element == 3'd5) && (row == 6'd63);

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      count <= '0;
      running <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_QUIET;
            count <= '0;
            running <= 1'b1;
          end
        end

        // the ports close one or two cycles after running rises, so a transfer
        // accepted in that window makes the block busy and abandons the run
        PHASE_QUIET: begin
          if (!idle) begin
            phase <= PHASE_IDLE;
            running <= 1'b0;
          end else if (count == 4'(QUIET_CYCLES - 1)) begin
            phase <= PHASE_SELECT_ON;
            count <= '0;
            done <= 1'b0;
            pass <= 1'b0;
          end else begin
            count <= count + 4'd1;
          end
        end

        PHASE_SELECT_ON: begin
          if (count == 4'(GUARD_CYCLES - 1)) begin
            phase <= PHASE_MARCH;
            count <= '0;
          end else begin
            count <= count + 4'd1;
          end
        end

        PHASE_MARCH: begin
          if (last_operation && (!two_operations || second))
            phase <= PHASE_SELECT_OFF;
        end

        PHASE_SELECT_OFF: begin
          if (count == 4'(GUARD_CYCLES - 1)) begin
            phase <= PHASE_RELEASE;
            count <= '0;
          end else begin
            count <= count + 4'd1;
          end
        end

        PHASE_RELEASE: begin
          if (count == 4'(GUARD_CYCLES - 1)) begin
            phase <= PHASE_CLEAR;
            count <= '0;
          end else begin
            count <= count + 4'd1;
          end
        end

        PHASE_CLEAR: begin
          phase <= PHASE_FINISH;
        end

        // running stays up until the slot table clear has taken over the hold
        PHASE_FINISH: begin
          if (count == 4'(FINISH_CYCLES - 1)) begin
            phase <= PHASE_IDLE;
            count <= '0;
            running <= 1'b0;
            done <= 1'b1;
            pass <= ~(|fail_vertex) & ~(|fail_table);
          end else begin
            count <= count + 4'd1;
          end
        end

      endcase
    end
  end

  // march counters
  always_ff @(posedge clk) begin
    if (rst || phase != PHASE_MARCH) begin
      background <= 1'b0;
      element <= '0;
      row <= '0;
      second <= 1'b0;
    end else if (two_operations && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      row <= row + 6'd1;
      if (row == 6'd63) begin
        if (element == 3'd5) begin
          element <= '0;
          background <= 1'b1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // bus decode, registered one cycle behind the sequence
  always_comb begin
    bus_next = '{
      (phase == PHASE_SELECT_ON) || (phase == PHASE_MARCH) || (phase == PHASE_SELECT_OFF),
      phase == PHASE_MARCH,
      operation_write,
      descending ? ~row : row,
      operation_invert,
      background,
      bus_q.enable & ~bus_q.write,
      (phase == PHASE_SELECT_ON) && (count == '0)
    };
  end

  // the select has a register of its own, so the multicycle path can name it
  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= 1'b0;
      bus_q <= '0;
      clear_start <= 1'b0;
    end else begin
      select_q <= bus_next.select;
      bus_q <= bus_next;
      clear_start <= (phase == PHASE_CLEAR);
    end
  end

  always_comb begin
    bist = bus_q;
    bist.select = select_q;
  end

  // no macro enable within GUARD_CYCLES of a select change
  assert property (@(posedge clk) disable iff (rst)
    bist.enable |-> (bist.select == $past(bist.select, 1)) && (bist.select == $past(bist.select, 2))
                 && (bist.select == $past(bist.select, 3)) && (bist.select == $past(bist.select, 4)));

  assert property (@(posedge clk) disable iff (rst)
    (bist.select != $past(bist.select, 1)) |-> !$past(bist.enable, 1) && !$past(bist.enable, 2)
                                             && !$past(bist.enable, 3) && !$past(bist.enable, 4));

endmodule
