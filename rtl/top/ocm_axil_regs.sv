// AXI4-Lite slave and control registers on aclk.
module ocm_axil_regs
  import ocm_pkg::*;
(
  input  logic                         aclk,
  input  logic                         arst,
  input  logic                         clk_in_reset,
  input  logic                         clk_reset_seen,     // rst_n seen low at this aclk edge, clk domain not yet in reset

  input  logic                         s_axil_awvalid,
  output logic                         s_axil_awready,
  input  logic [11:0]                  s_axil_awaddr,
  input  logic                         s_axil_wvalid,
  output logic                         s_axil_wready,
  input  logic [31:0]                  s_axil_wdata,
  input  logic [3:0]                   s_axil_wstrb,
  output logic                         s_axil_bvalid,
  input  logic                         s_axil_bready,
  output logic [1:0]                   s_axil_bresp,
  input  logic                         s_axil_arvalid,
  output logic                         s_axil_arready,
  input  logic [11:0]                  s_axil_araddr,
  output logic                         s_axil_rvalid,
  input  logic                         s_axil_rready,
  output logic [31:0]                  s_axil_rdata,
  output logic [1:0]                   s_axil_rresp,

  output logic                         scrub_enable,
  output logic [15:0]                  scrub_interval,
  output logic                         bist_command,
  output logic                         restore_command,
  output logic                         clear_command,
  output logic                         contents_valid,

  output logic                         cfg_go,
  output logic                         cfg_write,
  output logic [1:0]                   cfg_bank,
  output logic [1:0]                   cfg_group,
  output logic [ENTRY_BITS-1:0]        cfg_wdata,
  output logic [2:0]                   cfg_wstrb,
  input  logic                         cfg_done,
  input  logic [ENTRY_BITS:0]          cfg_result,

  input  logic                         open,
  input  logic                         bist_running,
  input  logic                         bist_done,
  input  logic                         restore_running,
  input  logic [NUM_BANKS*GROUPS-1:0]  unrepairable,
  input  logic                         entry_error,
  input  logic [31:0]                  ce_count,
  input  logic [31:0]                  ue_count,
  input  logic [31:0]                  soft_count,
  input  logic [31:0]                  hard_count,
  input  logic [31:0]                  last_err_addr,
  input  logic [31:0]                  last_err_synd,
  input  logic [31:0]                  hard_log
);


  // REGISTER OFFSETS, WORD INDEX
  localparam logic [9:0] CTRL           = 10'h000;
  localparam logic [9:0] SCRUB_INTERVAL = 10'h001;
  localparam logic [9:0] COMMAND        = 10'h002;
  localparam logic [9:0] STATUS         = 10'h003;
  localparam logic [9:0] CE_COUNT       = 10'h004;
  localparam logic [9:0] UE_COUNT       = 10'h005;
  localparam logic [9:0] SOFT_COUNT     = 10'h006;
  localparam logic [9:0] HARD_COUNT     = 10'h007;
  localparam logic [9:0] LAST_ERR_ADDR  = 10'h008;
  localparam logic [9:0] LAST_ERR_SYND  = 10'h009;
  localparam logic [9:0] HARD_LOG       = 10'h00A;
  localparam logic [9:0] UNREPAIRABLE   = 10'h00B;
  localparam logic [5:0] REPAIR_ENTRY   = 6'h04;     // word index 0x040 to 0x04F

  typedef enum logic [1:0] {
    IDLE,
    CONFIG,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_e;

  state_e state;
  logic   write_error;                      // SLVERR, else OKAY
  logic   read_error;
  logic   aw_ready;
  logic   ar_ready;
  logic   prefer_read;
  logic   write_fire;
  logic   read_fire;

  // Ready is registered a cycle ahead, so it is gated by the reset seen at the last aclk edge as well.
  assign s_axil_awready = aw_ready && !clk_reset_seen;
  assign s_axil_wready  = aw_ready && !clk_reset_seen;
  assign s_axil_arready = ar_ready && !clk_reset_seen;
  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_rresp = {read_error, 1'b0};
  assign write_fire = s_axil_awvalid && s_axil_wvalid && s_axil_awready;
  assign read_fire  = s_axil_arvalid && s_axil_arready;

  logic unused_bits;

  assign unused_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wdata[31:ENTRY_BITS], s_axil_wstrb[3]};

  // ADDRESS DECODE
  logic [9:0] write_index;
  logic [9:0] read_index;
  logic       write_entry;
  logic       read_entry;
  logic       write_mapped;
  logic       config_allowed;

  assign write_index = s_axil_awaddr[11:2];
  assign read_index  = s_axil_araddr[11:2];
  assign write_entry = write_index[9:4] == REPAIR_ENTRY;
  assign read_entry  = read_index[9:4] == REPAIR_ENTRY;
  assign write_mapped = write_index <= UNREPAIRABLE;
  assign config_allowed = !open && !bist_running && !restore_running;

  // READ DATA
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_index)
      CTRL:           read_value = {31'd0, scrub_enable};
      SCRUB_INTERVAL: read_value = {16'd0, scrub_interval};
      COMMAND:        read_value = '0;
      STATUS:         read_value = {24'd0, clk_in_reset, contents_valid, entry_error,
                                    |unrepairable, restore_running, bist_done,
                                    bist_running, open};
      CE_COUNT:       read_value = ce_count;
      UE_COUNT:       read_value = ue_count;
      SOFT_COUNT:     read_value = soft_count;
      HARD_COUNT:     read_value = hard_count;
      LAST_ERR_ADDR:  read_value = last_err_addr;
      LAST_ERR_SYND:  read_value = last_err_synd;
      HARD_LOG:       read_value = hard_log;
      UNREPAIRABLE:   read_value = {16'd0, unrepairable};
      default:        read_mapped = read_entry;
    endcase
  end

  // TRANSFERS
  always_ff @(posedge aclk) begin
    if (arst) begin
      state           <= IDLE;
      aw_ready        <= 1'b0;
      ar_ready        <= 1'b0;
      prefer_read     <= 1'b0;
      s_axil_bvalid   <= 1'b0;
      write_error     <= 1'b0;
      s_axil_rvalid   <= 1'b0;
      read_error      <= 1'b0;
      s_axil_rdata    <= '0;
      scrub_enable    <= 1'b0;
      scrub_interval  <= 16'h0400;
      bist_command    <= 1'b0;
      restore_command <= 1'b0;
      clear_command   <= 1'b0;
      contents_valid  <= 1'b0;
      cfg_go          <= 1'b0;
      cfg_write       <= 1'b0;
    end else begin
      aw_ready        <= 1'b0;
      ar_ready        <= 1'b0;
      bist_command    <= 1'b0;
      restore_command <= 1'b0;
      clear_command   <= 1'b0;
      cfg_go          <= 1'b0;

      // A running March LR clears the flag, because it overwrites the contents.
      contents_valid  <= (contents_valid || open) && !bist_running;

      case (state)
        IDLE: begin
          if (write_fire) begin
            prefer_read <= 1'b1;
            state       <= WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            write_error   <= 1'b0;
            if (write_entry) begin
              if (config_allowed) begin
                cfg_go        <= 1'b1;
                cfg_write     <= 1'b1;
                state         <= CONFIG;
                s_axil_bvalid <= 1'b0;
              end else begin
                write_error <= 1'b1;
              end
            end else if (!write_mapped) begin
              write_error <= 1'b1;
            end else begin
              case (write_index)
                CTRL: begin
                  if (s_axil_wstrb[0])
                    scrub_enable <= s_axil_wdata[0];
                end
                SCRUB_INTERVAL: begin
                  if (s_axil_wstrb[0])
                    scrub_interval[7:0] <= s_axil_wdata[7:0];
                  if (s_axil_wstrb[1])
                    scrub_interval[15:8] <= s_axil_wdata[15:8];
                end
                // A command taken at the edge at which the clk domain takes its reset would reach it in reset, so
                // it is refused.
                COMMAND: begin
                  if (clk_in_reset) begin
                    write_error <= 1'b1;
                  end else if (s_axil_wstrb[0]) begin
                    bist_command    <= s_axil_wdata[0];
                    restore_command <= s_axil_wdata[1];
                    clear_command   <= s_axil_wdata[2];
                  end
                end
                default: ;
              endcase
            end
          end else if (read_fire) begin
            prefer_read <= 1'b0;
            if (read_entry) begin
              cfg_go    <= 1'b1;
              cfg_write <= 1'b0;
              state     <= CONFIG;
            end else begin
              state         <= READ_RESPONSE;
              s_axil_rvalid <= 1'b1;
              s_axil_rdata  <= read_value;
              read_error    <= !read_mapped;
            end
          end else if (!aw_ready && !ar_ready && !clk_in_reset && !clk_reset_seen) begin
            if (s_axil_awvalid && s_axil_wvalid && !(prefer_read && s_axil_arvalid))
              aw_ready <= 1'b1;
            else if (s_axil_arvalid)
              ar_ready <= 1'b1;
          end
        end

        // A reset of the clk domain drops the operation, so the transfer ends with SLVERR.
        CONFIG: begin
          if (clk_in_reset || cfg_done) begin
            if (cfg_write) begin
              state         <= WRITE_RESPONSE;
              s_axil_bvalid <= 1'b1;
              write_error   <= clk_in_reset;
            end else begin
              state         <= READ_RESPONSE;
              s_axil_rvalid <= 1'b1;
              s_axil_rdata  <= clk_in_reset ? 32'd0 : 32'(cfg_result);
              read_error    <= clk_in_reset;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state         <= IDLE;
          end
        end

        default: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state         <= IDLE;
          end
        end
      endcase
    end
  end

  // CONFIG FIELDS
  // Held from the transfer until the next one, so the clk side may sample them at any edge.
  always_ff @(posedge aclk) begin
    if (write_fire) begin
      cfg_bank  <= write_index[3:2];
      cfg_group <= write_index[1:0];
      cfg_wdata <= s_axil_wdata[ENTRY_BITS-1:0];
      cfg_wstrb <= s_axil_wstrb[2:0];
    end else if (read_fire) begin
      cfg_bank  <= read_index[3:2];
      cfg_group <= read_index[1:0];
    end
  end

endmodule
