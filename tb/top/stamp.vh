// Simulation time in ps. Verilator evaluates $realtime * 1000.0 inside a
// system task argument as integer time, so the product is taken here.
function real stamp;
    input dummy;
    real t;
    begin
        t = $realtime;
        stamp = t * 1000.0;
    end
endfunction
