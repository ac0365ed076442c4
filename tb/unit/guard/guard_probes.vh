    // BLOCK RAM PORTS
    wire        probe_read          = dut.read_enable;
    wire [8:0]  probe_read_address  = {1'b0, dut.read_address};
    wire        probe_write         = dut.write_enable;
    wire [8:0]  probe_write_address = {1'b0, dut.write_address};
    wire [35:0] probe_write_data    = {1'b0, dut.write_data};

    // ESTIMATE REGISTERS
    wire [255:0] probe_estimate = {dut.restart_wait, dut.round_last, dut.bank, dut.lag, dut.round,
                                   dut.read_active, dut.read_count, dut.e_accumulate, dut.e_square,
                                   dut.e_read_end, dut.e_peak, dut.late_accumulate, dut.late_square,
                                   dut.late_end, dut.sum_due, dut.pxb, dut.read_max, dut.read_sum,
                                   dut.read_pxb, dut.loop_new, dut.read_shift, dut.log_p,
                                   dut.x_pointer};

    // PLANT TARGETS
`define GUARD_PLANT_UNRESET       dut.lag
`define GUARD_PLANT_RESTART       dut.restart_order
`define GUARD_PLANT_ACCUMULATE    dut.late_accumulate
`define GUARD_PLANT_READ_ADDRESS  dut.read_address
