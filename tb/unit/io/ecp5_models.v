// Behavioural stand-ins for the ECP5 primitives that the installed yosys ships only as blackboxes.
`timescale 1ns / 1ps

// DDR INPUT
// Q0 holds the bit taken on the rising edge and Q1 the bit taken on the
// following falling edge, both presented after the next rising edge.
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
    reg rise_bit, fall_bit;
    always @(posedge SCLK or posedge RST)
        if (RST) rise_bit <= 1'b0; else rise_bit <= D;
    always @(negedge SCLK or posedge RST)
        if (RST) fall_bit <= 1'b0; else fall_bit <= D;
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_bit;
            Q1 <= fall_bit;
        end
endmodule

// DDR OUTPUT
// Both halves are taken on the rising edge. An output register updated on
// the falling edge would let Q show the previous D1 for one delta cycle, and
// that zero-width pulse on the frame lane was seen as a frame start.
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
    reg d0_reg, d1_reg;
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            d0_reg <= 1'b0;
            d1_reg <= 1'b0;
        end else begin
            d0_reg <= D0;
            d1_reg <= D1;
        end
    assign Q = SCLK ? d0_reg : d1_reg;
endmodule

// INPUT DELAY
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, output Z);
    assign #(0.025 * DEL_VALUE) Z = A;
endmodule

// CLOCK GATE
// CE is taken on the falling edge so that a change never cuts a high phase.
module DCCA (input CLKI, input CE, output CLKO);
    reg enable = 1'b0;
    always @(negedge CLKI) enable <= CE;
    assign CLKO = CLKI & enable;
endmodule

// INTERNAL OSCILLATOR
module OSCG #(parameter DIV = 128) (output reg OSC);
    real half_period;
    initial begin
        half_period = 0.5 * 1000.0 * DIV / 310.0;
        OSC = 1'b0;
        forever #(half_period) OSC = ~OSC;
    end
endmodule

// FLASH CLOCK
module USRMCLK (input USRMCLKI, input USRMCLKTS);
endmodule

// PLL
// Lock follows LOCK_REF_CYCLES reference edges. A reference gap longer than
// two reference periods drops lock. RUNT_DELAY later the outputs start to
// carry runt pulses, so that a clock gate can be shown to hide them. The delay
// is an assumed figure, not a device one.
module EHXPLLL #(
    parameter CLKI_DIV = 1, parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8, parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8, parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED", parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED", parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0, parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0, parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0, parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0, parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING", parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING", parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA", parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC", parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0, parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED", parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED", parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED", parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter real REF_PERIOD = 32.552,
    parameter LOCK_REF_CYCLES = 64,
    parameter RUNT_PULSES = 1,
    parameter real RUNT_DELAY = 260.0
) (
    input CLKI, input CLKFB, input PHASESEL1, input PHASESEL0, input PHASEDIR,
    input PHASESTEP, input PHASELOADREG, input STDBY, input PLLWAKESYNC,
    input RST, input ENCLKOP, input ENCLKOS, input ENCLKOS2, input ENCLKOS3,
    output reg CLKOP, output reg CLKOS, output reg CLKOS2, output reg CLKOS3,
    output reg LOCK, output INTLOCK, output REFCLK, output CLKINTFB
);
    real vco_period;
    real last_edge;
    reg  runt = 1'b0;
    integer edges;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        vco_period = REF_PERIOD * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        LOCK = 1'b0;
        edges = 0;
        last_edge = 0.0;
        {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'b0;
    end

    // LOCK DETECT
    always @(posedge CLKI) begin
        last_edge = $realtime;
        if (edges < LOCK_REF_CYCLES)
            edges = edges + 1;
        else
            LOCK = 1'b1;
    end

    always begin
        #(REF_PERIOD / 2.0);
        if (LOCK && ($realtime - last_edge > 2.0 * REF_PERIOD)) begin
            LOCK = 1'b0;
            edges = 0;
        end
        runt = !LOCK && RUNT_PULSES && ($realtime - last_edge > RUNT_DELAY);
    end

    // OUTPUT DIVIDERS
    task automatic run_output(input integer divider, input integer cphase, input integer fphase, input integer which);
        real half;
        begin
            half = vco_period * divider / 2.0;
            #(vco_period * (cphase - divider + 1 + fphase / 8.0));
            forever begin
                set_output(which, 1'b1);
                if (runt) begin
                    #(half / 8.0) set_output(which, 1'b0);
                    #(half / 8.0) set_output(which, 1'b1);
                    #(half * 3.0 / 4.0);
                end else
                    #(half);
                set_output(which, 1'b0);
                #(half);
            end
        end
    endtask

    task automatic set_output(input integer which, input value);
        case (which)
            0: CLKOP  = value;
            1: CLKOS  = value;
            2: CLKOS2 = value;
            default: CLKOS3 = value;
        endcase
    endtask

    initial #1 fork
        run_output(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  0);
        if (CLKOS_ENABLE  == "ENABLED") run_output(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  1);
        if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
        if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);
    join
endmodule
