module ddf_top_counters
  import ddf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ready,
  input  logic write_accepted,
  input  logic accepted_zero,
  input  logic accepted_duplicate,
  input  logic accepted_unique,
  input  logic accepted_freed,
  input  logic [SLICES-1:0] ev_overflow,
  input  logic [SLICES-1:0] ev_verify_fail,
  input  logic [SLICES-1:0] ev_parity,
  input  logic [SLICES-1:0] ev_stale,
  input  logic read_request,
  input  logic [5:0] read_address,
  output logic read_acknowledge,
  output logic [31:0] read_data,
  input  logic inj_request,
  input  logic [SLICE_BITS-1:0] inj_slice,
  output logic inj_acknowledge,
  output logic [SLICES-1:0] inj_parity
);

  localparam int KINDS = 4;
  localparam int COLUMNS = SLICES / 2;
  localparam int MIDDLE_COLUMN = COLUMNS / 2 - 1;
  localparam int COUNT_BITS = $clog2(SLICES + 1);

  logic [KINDS-1:0][SLICES-1:0] slice_events;
  logic [COLUMNS-1:0][KINDS-1:0][COUNT_BITS-1:0] column_count;
  logic [COLUMNS-1:0][3:0] column_decision;
  logic [COLUMNS-1:0] column_write;
  logic [COLUMNS-1:0][KINDS-1:0][COUNT_BITS-1:0] east_count;
  logic [COLUMNS-1:0][3:0] east_decision;
  logic [COLUMNS-1:0] east_write;
  logic [8:0][3:0] increment;
  logic [8:0][31:0] counter;
  logic [8:0] settled;
  logic complete;
  logic parity_seen;
  logic read_request_sync;
  logic inj_request_sync;
  logic [31:0] selected;
  logic read_fire;
  logic inj_fire;
  logic [SLICES-1:0] inj_select;
  logic read_clk;

  // event chain, one stage per column from the east end to the counters at the west end
  // each stage adds the pulses of its own column's slices to the counts from the east, so it is
  // placed at those slice pins. the decision pulses join at the east end and the write pulse in
  // the column west of the middle.
  // the stages have no reset, so that the unit's reset stays at the west end. the reset slices,
  // decision port and ingress flush the chain within 6 cycles of the reset copies falling, and the
  // counters stay in reset for at least 8.
  assign slice_events = {ev_stale, ev_parity, ev_verify_fail, ev_overflow};
  assign east_count = {(KINDS * COUNT_BITS)'(0), column_count[COLUMNS-1:1]};
  assign east_decision = {accepted_freed, accepted_unique, accepted_duplicate, accepted_zero, column_decision[COLUMNS-1:1]};
  assign east_write = {1'b0, column_write[COLUMNS-1:1]};

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    for (genvar kind = 0; kind < KINDS; kind++) begin : gen_kind
      always_ff @(posedge clk) begin
        column_count[column][kind] <= east_count[column][kind] + COUNT_BITS'(slice_events[kind][2*column])
          + COUNT_BITS'(slice_events[kind][2*column + 1]);
      end
    end

    always_ff @(posedge clk) begin
      column_decision[column] <= east_decision[column];
      column_write[column] <= east_write[column] | (write_accepted & (column == MIDDLE_COLUMN));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= 4'(column_write[0]);
      for (int index = 0; index < 4; index++) begin
        increment[index + 1] <= 4'(column_decision[0][index]);
      end
      for (int kind = 0; kind < KINDS; kind++) begin
        increment[kind + 5] <= 4'(column_count[0][kind]);
      end
    end
  end

  // counters and status
  // a counter adds in bytes and registers the carry into each next byte, so it is complete a few
  // cycles after its events. a read waits while the addressed counter has a carry in flight.
  for (genvar index = 0; index < 9; index++) begin : gen_counter
    logic [31:0] value;
    logic [8:0] low_sum;
    logic [3:1] carry;

    assign low_sum = {1'b0, value[7:0]} + 9'(increment[index]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= '0;
        carry <= '0;
      end else begin
        value[7:0] <= low_sum[7:0];
        for (int part = 1; part < 4; part++) begin
          value[8*part +: 8] <= value[8*part +: 8] + 8'(carry[part]);
        end
        carry[1] <= low_sum[8];
        carry[2] <= carry[1] & (value[15:8] == 8'hFF);
        carry[3] <= carry[2] & (value[23:16] == 8'hFF);
      end
    end

    assign counter[index] = value;
    assign settled[index] = (carry == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_seen <= 1'b0;
    end else begin
      parity_seen <= parity_seen | (increment[7] != 4'd0);
    end
  end

  // register read, four-phase handshake with the fabric side
  // read_address is held by the fabric side from before read_request rises until the acknowledge
  // has been seen, so it is sampled here without a synchronizer
  ddf_sync u_read_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(read_request),
    .sync_out(read_request_sync)
  );

  always_comb begin
    complete = 1'b1;
    case (read_address)
      REG_STATUS[7:2]: selected = {30'd0, parity_seen, ready};
      REG_CNT_WRITES[7:2]: begin
        selected = counter[0];
        complete = settled[0];
      end
      REG_CNT_ZERO[7:2]: begin
        selected = counter[1];
        complete = settled[1];
      end
      REG_CNT_DUPLICATE[7:2]: begin
        selected = counter[2];
        complete = settled[2];
      end
      REG_CNT_UNIQUE[7:2]: begin
        selected = counter[3];
        complete = settled[3];
      end
      REG_CNT_FREED[7:2]: begin
        selected = counter[4];
        complete = settled[4];
      end
      REG_CNT_OVERFLOW[7:2]: begin
        selected = counter[5];
        complete = settled[5];
      end
      REG_CNT_VERIFY_FAIL[7:2]: begin
        selected = counter[6];
        complete = settled[6];
      end
      REG_CNT_PARITY[7:2]: begin
        selected = counter[7];
        complete = settled[7];
      end
      REG_CNT_STALE[7:2]: begin
        selected = counter[8];
        complete = settled[8];
      end
      default: selected = '0;
    endcase
  end

  assign read_fire = read_request_sync & ready & !read_acknowledge & complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_acknowledge <= 1'b0;
    end else if (!read_request_sync) begin
      read_acknowledge <= 1'b0;
    end else if (read_fire) begin
      read_acknowledge <= 1'b1;
    end
  end

  // the gate opens while a request waits and read_fire selects the load inside it, so that the
  // address decode and the carry check stay off the gate enable
  ddf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_request_sync & ready & !read_acknowledge),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_fire) begin
      read_data <= selected;
    end
  end

  // parity injection, same handshake
  ddf_sync u_inj_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(inj_request),
    .sync_out(inj_request_sync)
  );

  assign inj_fire = inj_request_sync & ready & !inj_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_acknowledge <= 1'b0;
      inj_select <= '0;
    end else begin
      if (!inj_request_sync) begin
        inj_acknowledge <= 1'b0;
      end else if (inj_fire) begin
        inj_acknowledge <= 1'b1;
      end
      inj_select <= inj_fire ? SLICES'(1) << inj_slice : '0;
    end
  end

  // the pulse register of each slice has no reset of its own, so it can be placed at its slice.
  // it follows inj_select, which is reset, one cycle later.
  always_ff @(posedge clk) begin
    inj_parity <= inj_select;
  end

endmodule
