module ddf_top_ahb
  import ddf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ahb_hsel,
  input  logic [5:0] ahb_word,
  input  logic ahb_transfer,
  input  logic ahb_hwrite,
  input  logic ahb_inj_bit,
  input  logic [SLICE_BITS-1:0] ahb_inj_slice,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  input  logic core_ready,
  output logic read_request,
  output logic [5:0] read_address,
  input  logic read_acknowledge,
  input  logic [31:0] read_data,
  output logic inj_request,
  output logic [SLICE_BITS-1:0] inj_slice,
  input  logic inj_acknowledge
);

  logic core_ready_sync;
  logic read_acknowledge_sync;
  logic inj_acknowledge_sync;
  logic address_phase;
  logic core_register;
  logic write_pending;
  logic [5:0] write_word;
  logic read_waiting;
  logic errinj_write;
  logic inj_pending;
  logic inj_pending_next;
  logic [SLICE_BITS-1:0] inj_slice_next;
  logic [31:0] local_data;

  // synchronizers from the core domain
  ddf_sync u_ready_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(core_ready),
    .sync_out(core_ready_sync)
  );

  ddf_sync u_read_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(read_acknowledge),
    .sync_out(read_acknowledge_sync)
  );

  ddf_sync u_inj_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(inj_acknowledge),
    .sync_out(inj_acknowledge_sync)
  );

  // address phase
  assign address_phase = ahb_hsel & ahb_transfer & ahb_hready;

  always_comb begin
    case (ahb_word)
      REG_STATUS[7:2],
      REG_CNT_WRITES[7:2],
      REG_CNT_ZERO[7:2],
      REG_CNT_DUPLICATE[7:2],
      REG_CNT_UNIQUE[7:2],
      REG_CNT_FREED[7:2],
      REG_CNT_OVERFLOW[7:2],
      REG_CNT_VERIFY_FAIL[7:2],
      REG_CNT_PARITY[7:2],
      REG_CNT_STALE[7:2]: core_register = 1'b1;
      default: core_register = 1'b0;
    endcase
  end

  // errinj, written in the data phase
  // a write is ignored while a request is pending, because inj_slice must stay stable until the
  // core side has sent the pulse
  assign errinj_write = write_pending & (write_word == REG_ERRINJ[7:2]) & !inj_pending;
  assign inj_pending_next = (errinj_write & ahb_inj_bit) | (inj_pending & !(inj_request & inj_acknowledge_sync));
  assign inj_slice_next = errinj_write ? ahb_inj_slice : inj_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word <= '0;
      inj_pending <= 1'b0;
      inj_slice <= '0;
      inj_request <= 1'b0;
    end else begin
      write_pending <= address_phase & ahb_hwrite;
      if (address_phase) begin
        write_word <= ahb_word;
      end
      inj_pending <= inj_pending_next;
      inj_slice <= inj_slice_next;
      if (inj_request) begin
        inj_request <= !inj_acknowledge_sync;
      end else begin
        inj_request <= inj_pending & !inj_acknowledge_sync;
      end
    end
  end

  // fabric-side read data, with a write in its data phase already applied
  always_comb begin
    case (ahb_word)
      REG_ID[7:2]: local_data = ID_VALUE;
      REG_ERRINJ[7:2]: local_data = {25'd0, inj_slice_next, 3'd0, inj_pending_next};
      default: local_data = '0;
    endcase
  end

  // reads
  // a core register read waits for the handshake with hreadyout low. while the core is in reset or
  // initialising it completes at once with data 0, and a read already waiting is ended the same way.
  // hreadyout is low during the slave's own reset and rises on its first edge out of reset, so an
  // address phase offered at once waits for that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b0;
      ahb_hrdata <= '0;
      read_waiting <= 1'b0;
      read_request <= 1'b0;
      read_address <= '0;
    end else if (read_waiting) begin
      if (!core_ready_sync) begin
        ahb_hreadyout <= 1'b1;
        ahb_hrdata <= '0;
        read_waiting <= 1'b0;
        read_request <= 1'b0;
      end else if (read_request && read_acknowledge_sync) begin
        ahb_hreadyout <= 1'b1;
        ahb_hrdata <= read_data;
        read_waiting <= 1'b0;
        read_request <= 1'b0;
      end else if (!read_request && !read_acknowledge_sync) begin
        read_request <= 1'b1;
      end
    end else if (address_phase && !ahb_hwrite) begin
      if (core_register && core_ready_sync) begin
        ahb_hreadyout <= 1'b0;
        read_waiting <= 1'b1;
        read_address <= ahb_word;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hrdata <= local_data;
      end
    end else begin
      ahb_hreadyout <= 1'b1;
    end
  end

endmodule
