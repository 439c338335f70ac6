/* a macro view with no power groups, which the SRAM view generator must refuse */
library (no_power) {
    time_unit : "1ns";
    capacitive_load_unit (1, ff);
    cell (no_power_macro) {
        area : 1.0;
        pin (clk) {
            direction : input;
            capacitance : 1.0;
            clock : true;
        }
    }
}
