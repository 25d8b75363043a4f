// Netlist for scripts/check_level_outputs.py: every level output from one flop through buffers or an inverter
module amaryllis_chip (alarm, spi_irq_n, tick_10ms, clk_core, rx_clk, rst_n, alarm_d, irq_d, tick_d);
 output alarm;
 output spi_irq_n;
 output tick_10ms;
 input clk_core;
 input rx_clk;
 input rst_n;
 input alarm_d;
 input irq_d;
 input tick_d;
 wire out_alarm;
 wire out_spi_irq_n;
 wire out_tick_10ms;
 wire irq_q;
 wire irq_buffered;
 wire tick_q;
 wire tick_start;

 sg13g2_dfrbpq_1 alarm_reg (.Q(out_alarm),
    .CLK(clk_core),
    .RESET_B(rst_n),
    .D(alarm_d));
 sg13g2_dfrbpq_1 irq_reg (.Q(irq_q),
    .CLK(clk_core),
    .RESET_B(rst_n),
    .D(irq_d));
 sg13g2_buf_2 irq_buffer (.A(irq_q),
    .X(irq_buffered));
 sg13g2_inv_1 irq_inverter (.A(irq_buffered),
    .Y(out_spi_irq_n));
 sg13g2_dfrbpq_1 tick_reg (.Q(tick_q),
    .CLK(rx_clk),
    .RESET_B(rst_n),
    .D(tick_start));
 sg13g2_nand2b_1 tick_gate (.A_N(tick_q),
    .B(tick_d),
    .Y(tick_start));
 sg13g2_buf_2 tick_buffer (.A(tick_q),
    .X(out_tick_10ms));
 sg13g2_IOPadOut4mA u_pad_alarm (.c2p(out_alarm),
    .pad(alarm));
 sg13g2_IOPadOut4mA u_pad_spi_irq_n (.c2p(out_spi_irq_n),
    .pad(spi_irq_n));
 sg13g2_IOPadOut4mA u_pad_tick_10ms (.c2p(out_tick_10ms),
    .pad(tick_10ms));
endmodule
