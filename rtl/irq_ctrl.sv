// Interrupt status and the interrupt pin.
// Every source is a one-cycle pulse that sets its status bit, and writing one
// to a bit clears it. When a set and a clear meet in one cycle the set wins, so
// no event is lost.
// Release 1.1: once spi_irq_n changes it holds for two cycles, since the
// board is given two clk_core cycles to read it (a multicycle path).
module irq_ctrl #(
  parameter int SOURCES = 14
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [SOURCES-1:0] irq_event,
  input  logic [SOURCES-1:0] irq_enable,
  input  logic               status_clear,
  input  logic [SOURCES-1:0] status_clear_mask,
  output logic [SOURCES-1:0] irq_status,
  output logic               spi_irq_n
);

  logic [SOURCES-1:0] status_q;
  logic [SOURCES-1:0] status_keep;
  logic               irq_n_q;
  logic               irq_n_next;
  logic               irq_n_held_q;

  assign status_keep = status_clear ? (status_q & ~status_clear_mask) : status_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= status_keep | irq_event;
    end
  end

  // Interrupt pin
  // A status bit set and cleared in consecutive cycles would give a pulse one
  // cycle long. The pin changes at most once in two cycles instead, and
  // follows the status in the cycle after the hold.
  assign irq_n_next = ~|(status_q & irq_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_n_q <= 1'b1;
      irq_n_held_q <= 1'b0;
    end else begin
      if (!irq_n_held_q) begin
        irq_n_q <= irq_n_next;
      end
      irq_n_held_q <= ~irq_n_held_q & (irq_n_next != irq_n_q);
    end
  end

  assign irq_status = status_q;
  assign spi_irq_n = irq_n_q;

endmodule
