// ============================================================================
// srse_apb_regs.sv : APB register map, shadow table and interrupt
// ============================================================================

module srse_apb_regs
  import srse_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_rst_n,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // commit crossing
  output table_t      commit_table,
  output logic        commit_start,
  input  logic        commit_done,

  // status from the core
  input  logic        status_table_valid,
  input  logic [15:0] status_done,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_discarded,
  input  logic        status_drop_seen,
  input  logic        status_discard_seen
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_COMB       = 10'h001;
  localparam logic [9:0] ADDR_ROOT       = 10'h002;
  localparam logic [9:0] ADDR_PRECURSOR  = 10'h003;
  localparam logic [9:0] ADDR_THRESHOLD  = 10'h004;
  localparam logic [9:0] ADDR_ITERATIONS = 10'h005;
  localparam logic [9:0] ADDR_USER0      = 10'h010;
  localparam logic [9:0] ADDR_COMMIT     = 10'h020;
  localparam logic [9:0] ADDR_STATUS     = 10'h021;
  localparam logic [9:0] ADDR_DONE       = 10'h022;
  localparam logic [9:0] ADDR_DROPPED    = 10'h023;
  localparam logic [9:0] ADDR_DISCARDED  = 10'h024;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h025;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h026;

  localparam logic [31:0] ID_VALUE = 32'h5352_5345;

  // ==========================================================================
  // Shadow table and control state
  // ==========================================================================

  logic [1:0]             comb;
  logic [9:0]             root;
  logic [5:0]             precursor;
  logic [7:0]             threshold;
  logic [1:0]             iterations;
  logic [USERS-1:0]       user_active;
  logic [USERS-1:0][3:0]  user_shift;
  logic                   pending;
  logic                   resending;
  logic                   committed;
  logic [2:0]             irq_status;
  logic [2:0]             irq_enable;
  logic                   ready_q;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0]  word_addr;
  logic        listed;
  logic        read_only;
  logic        user_hit;
  logic [3:0]  user_index;
  logic [31:0] read_value;
  logic        commit_hit;
  logic        access_error;

  assign word_addr  = apb_paddr[11:2];
  assign user_index = word_addr[3:0];
  assign user_hit   = (word_addr[9:4] == ADDR_USER0[9:4]) & (user_index < 4'(USERS));
  assign commit_hit = word_addr == ADDR_COMMIT;

  always_comb begin
    listed     = 1'b1;
    read_only  = 1'b0;
    read_value = 32'd0;
    case (word_addr)
      ADDR_ID: begin
        read_only  = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_COMB:       read_value[1:0] = comb;
      ADDR_ROOT:       read_value[9:0] = root;
      ADDR_PRECURSOR:  read_value[5:0] = precursor;
      ADDR_THRESHOLD:  read_value[7:0] = threshold;
      ADDR_ITERATIONS: read_value[1:0] = iterations;
      ADDR_COMMIT:     read_value[0]   = pending;
      ADDR_STATUS: begin
        read_only  = 1'b1;
        read_value[1:0] = {status_table_valid, pending};
      end
      ADDR_DONE: begin
        read_only  = 1'b1;
        read_value[15:0] = status_done;
      end
      ADDR_DROPPED: begin
        read_only  = 1'b1;
        read_value[15:0] = status_dropped;
      end
      ADDR_DISCARDED: begin
        read_only  = 1'b1;
        read_value[15:0] = status_discarded;
      end
      ADDR_IRQ_STATUS: read_value[2:0] = irq_status;
      ADDR_IRQ_ENABLE: read_value[2:0] = irq_enable;
      default: begin
        if (user_hit) begin
          read_value[7:4] = user_shift[user_index];
          read_value[0]   = user_active[user_index];
        end else begin
          listed = 1'b0;
        end
      end
    endcase
  end

  assign access_error = ~listed | (apb_pwrite & read_only) | (apb_pwrite & commit_hit & pending);

  // ==========================================================================
  // APB transfer
  // ==========================================================================

  logic setup;
  logic write;

  assign setup = apb_psel & ~apb_penable;
  assign write = apb_psel & apb_penable & apb_pwrite & ~apb_pslverr;

  assign apb_pready = ready_q & apb_rst_n;

  // read data and error are decided in the setup phase
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ready_q     <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (setup) begin
        apb_pslverr <= access_error;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (setup && !apb_pwrite) begin
      apb_prdata <= read_value;
    end
  end

  // ==========================================================================
  // Shadow table
  // ==========================================================================

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      comb        <= 2'd0;
      root        <= 10'd1;
      precursor   <= 6'd8;
      threshold   <= 8'h40;
      iterations  <= 2'd3;
      user_active <= '0;
      user_shift  <= '0;
    end else if (write) begin
      case (word_addr)
        ADDR_COMB:       comb       <= apb_pwdata[1:0];
        ADDR_ROOT:       root       <= apb_pwdata[9:0];
        ADDR_PRECURSOR:  precursor  <= apb_pwdata[5:0];
        ADDR_THRESHOLD:  threshold  <= apb_pwdata[7:0];
        ADDR_ITERATIONS: iterations <= apb_pwdata[1:0];
        default: begin
          if (user_hit) begin
            user_shift[user_index]  <= apb_pwdata[7:4];
            user_active[user_index] <= apb_pwdata[0];
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Commit and re-send
  // ==========================================================================

  logic commit_write;
  logic resend;

  assign commit_write = write & commit_hit & apb_pwdata[0];

  // A re-send waits while COMMIT is addressed, so that the pending flag
  // cannot rise between the setup and access phases of a COMMIT write.
  assign resend = committed & ~pending & ~status_table_valid & ~(apb_psel & commit_hit);

  assign commit_start = commit_write | resend;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      pending   <= 1'b0;
      resending <= 1'b0;
      committed <= 1'b0;
    end else begin
      if (commit_start) begin
        pending   <= 1'b1;
        resending <= ~commit_write;
      end else if (commit_done) begin
        pending   <= 1'b0;
        resending <= 1'b0;
      end
      if (commit_write) begin
        committed <= 1'b1;
      end
    end
  end

  // transmit copy
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      commit_table <= '0;
    end else if (commit_write) begin
      commit_table.comb       <= comb;
      commit_table.root       <= root;
      commit_table.precursor  <= precursor;
      commit_table.threshold  <= threshold;
      commit_table.iterations <= iterations;
      commit_table.active     <= user_active;
      commit_table.shift      <= user_shift;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic [2:0] irq_clear;
  logic [2:0] irq_raise;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;

  assign irq_clear = (write && word_addr == ADDR_IRQ_STATUS) ? apb_pwdata[2:0] : 3'd0;
  assign irq_raise = {status_discard_seen, status_drop_seen, commit_done & ~resending};

  assign irq_status_next = (irq_status & ~irq_clear) | irq_raise;
  assign irq_enable_next = (write && word_addr == ADDR_IRQ_ENABLE) ? apb_pwdata[2:0] : irq_enable;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      apb_irq    <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      apb_irq    <= (irq_status_next & irq_enable_next) != 3'd0;
    end
  end

endmodule
