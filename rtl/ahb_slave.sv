// ============================================================
// ahb_slave.sv  AHB-Lite front end and core register handshake
// ============================================================

module ahb_slave (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        core_request,
  output logic [9:0]  core_address,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic        core_active,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_reset
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4348;

  // ------------------------------------------------------------
  // Crossings from the core clock
  // ------------------------------------------------------------

  logic active_sync;
  logic done_sync;
  logic core_reset_sync;

  sync_2ff active_synchronizer (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_active),
    .q   (active_sync)
  );

  sync_2ff done_synchronizer (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_done),
    .q   (done_sync)
  );

  sync_2ff reset_synchronizer (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  // ------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------

  logic       address_phase;
  logic       word_access;
  logic       local_register;
  logic       core_register;
  logic [9:0] word_address;

  // NONSEQ and SEQ are served alike, and IDLE and BUSY ignored, so
  // the low bit of the transfer type is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic transfer_type_low;
  assign transfer_type_low = ahb_htrans[0];
  /* verilator lint_on UNUSEDSIGNAL */

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_access   = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign word_address  = ahb_haddr[11:2];

  always_comb begin
    local_register = 1'b0;
    core_register  = 1'b0;
    case (ahb_haddr[11:8])
      4'h0: begin
        local_register = (ahb_haddr[7:2] == 6'h00) || (ahb_haddr[7:2] == 6'h01);
        core_register  = (ahb_haddr[7:2] == 6'h02) || (ahb_haddr[7:2] == 6'h03)
                      || (ahb_haddr[7:2] == 6'h04) || (ahb_haddr[7:4] == 4'h2)
                      || (ahb_haddr[7:4] == 4'h3) || (ahb_haddr[7:3] == 5'h08);
      end
      4'h1,
      4'h2: begin
        core_register = (ahb_haddr[7:6] == 2'b00);
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------
  // STATUS register
  // ------------------------------------------------------------

  logic status_write_pending;
  logic reset_seen;
  logic reset_seen_next;

  // A read in the cycle after a STATUS write sees the written value
  assign reset_seen_next = core_reset_sync
                        | (reset_seen & ~(status_write_pending & ahb_hwdata[1]));

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn)
      reset_seen <= 1'b0;
    else
      reset_seen <= reset_seen_next;
  end

  // ------------------------------------------------------------
  // Transfer state
  // ------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    CORE_DATA,
    CORE_HOLD,
    CORE_WAIT
  } state_t;

  state_t     state;
  logic [2:0] settle_count;
  logic       core_free;
  logic       raise_request;
  logic [9:0] access_address;
  logic       access_write;

  // A request is raised only when the previous handshake has ended on
  // both sides: the request is low and the core's busy and done lines
  // have been seen low through their synchronizers.
  assign core_free = (settle_count == 3'd4) & ~core_request & ~active_sync & ~done_sync;

  assign raise_request = ahb_hresetn & ~core_reset_sync & core_free
                       & ((state == CORE_DATA) | (state == CORE_HOLD));

  // ------------------------------------------------------------
  // Core request and its data
  // ------------------------------------------------------------

  // The request and the address, write flag and write data that the
  // core takes under it form one four-phase handshake. The AHB reset
  // does not touch them: a raised request stays high, with its data
  // unchanged, until the core answers (done seen in hclk) or is seen in
  // reset, so the core takes exactly the access that was issued. The
  // data change only on the edge that raises the request.
  always_ff @(posedge hclk) begin
    if (core_reset_sync || done_sync)
      core_request <= 1'b0;
    else if (raise_request)
      core_request <= 1'b1;
  end

  always_ff @(posedge hclk) begin
    if (raise_request) begin
      core_address <= access_address;
      core_write   <= access_write;
      core_wdata   <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state                <= IDLE;
      ahb_hreadyout        <= 1'b1;
      ahb_hresp            <= 1'b0;
      ahb_hrdata           <= '0;
      status_write_pending <= 1'b0;
      settle_count         <= '0;
    end else begin
      status_write_pending <= 1'b0;
      if (settle_count != 3'd4)
        settle_count <= settle_count + 3'd1;

      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (address_phase) begin
            if (!word_access || !(local_register || core_register)) begin
              state         <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (local_register) begin
              if (!ahb_hwrite && !word_address[0])
                ahb_hrdata <= ID_VALUE;
              else if (!ahb_hwrite)
                ahb_hrdata <= {30'd0, reset_seen_next, core_reset_sync};
              status_write_pending <= ahb_hwrite & word_address[0];
            end else if (core_reset_sync) begin
              state         <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else begin
              state          <= CORE_DATA;
              ahb_hreadyout  <= 1'b0;
              access_address <= word_address;
              access_write   <= ahb_hwrite;
            end
          end
        end

        ERROR_FIRST: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        // The write data stay valid on ahb_hwdata through the wait
        // states, so they are taken on the edge that raises the request.
        CORE_DATA: begin
          if (core_reset_sync) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (core_free) begin
            state <= CORE_WAIT;
          end else begin
            state <= CORE_HOLD;
          end
        end

        CORE_HOLD: begin
          if (core_reset_sync) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (core_free) begin
            state <= CORE_WAIT;
          end
        end

        // Read data and error are held by the core from the start of
        // the access until the next one, which cannot start before
        // this request falls, so they are stable whenever done is seen.
        CORE_WAIT: begin
          if (done_sync) begin
            if (core_error) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= IDLE;
              ahb_hreadyout <= 1'b1;
              ahb_hrdata    <= core_rdata;
            end
          end else if (core_reset_sync) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
