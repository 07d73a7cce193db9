/* ============================================================================
   tdsensor_ff.lib: fast corner timing view of the sensor
   ============================================================================ */

library (tdsensor_ff) {
    delay_model                 : table_lookup;
    time_unit                   : "1ps";
    voltage_unit                : "1V";
    current_unit                : "1mA";
    pulling_resistance_unit     : "1kohm";
    leakage_power_unit          : "1pW";
    capacitive_load_unit (1, ff);

    nom_process                 : 1;
    nom_temperature             : 0;
    nom_voltage                 : 0.77;
    operating_conditions (PVT_0P77V_0C) {
        process     : 1;
        temperature : 0;
        voltage     : 0.77;
    }
    default_operating_conditions : PVT_0P77V_0C;
    voltage_map (VDD_SNS, 0.77);
    voltage_map (VSS_SNS, 0);

    input_threshold_pct_rise    : 50;
    input_threshold_pct_fall    : 50;
    output_threshold_pct_rise   : 50;
    output_threshold_pct_fall   : 50;
    slew_lower_threshold_pct_rise : 10;
    slew_lower_threshold_pct_fall : 10;
    slew_upper_threshold_pct_rise : 90;
    slew_upper_threshold_pct_fall : 90;
    slew_derate_from_library    : 1;
    default_max_transition      : 320;

    type (bus_6) {
        base_type : array;
        data_type : bit;
        bit_width : 6;
        bit_from  : 5;
        bit_to    : 0;
        downto    : true;
    }
    type (bus_8) {
        base_type : array;
        data_type : bit;
        bit_width : 8;
        bit_from  : 7;
        bit_to    : 0;
        downto    : true;
    }

    cell (tdsensor) {
        area                  : 352;
        is_macro_cell         : true;
        interface_timing      : true;

        pg_pin (VDD_SNS) {
            voltage_name : VDD_SNS;
            pg_type      : primary_power;
        }
        pg_pin (VSS_SNS) {
            voltage_name : VSS_SNS;
            pg_type      : primary_ground;
        }

        /* Clock */
        pin (clk) {
            direction         : input;
            clock             : true;
            capacitance       : 1.0;
            related_power_pin  : VDD_SNS;
            related_ground_pin : VSS_SNS;
        }

        /* Sample request and trim, 90 ps setup and 25 ps hold */
        pin (sample_req) {
            direction         : input;
            capacitance       : 1.0;
            related_power_pin  : VDD_SNS;
            related_ground_pin : VSS_SNS;
            timing () {
                related_pin     : "clk";
                timing_type     : setup_rising;
                rise_constraint (scalar) { values ("90"); }
                fall_constraint (scalar) { values ("90"); }
            }
            timing () {
                related_pin     : "clk";
                timing_type     : hold_rising;
                rise_constraint (scalar) { values ("25"); }
                fall_constraint (scalar) { values ("25"); }
            }
        }
        bus (trim) {
            bus_type          : bus_6;
            direction         : input;
            capacitance       : 1.0;
            related_power_pin  : VDD_SNS;
            related_ground_pin : VSS_SNS;
            timing () {
                related_pin     : "clk";
                timing_type     : setup_rising;
                rise_constraint (scalar) { values ("90"); }
                fall_constraint (scalar) { values ("90"); }
            }
            timing () {
                related_pin     : "clk";
                timing_type     : hold_rising;
                rise_constraint (scalar) { values ("25"); }
                fall_constraint (scalar) { values ("25"); }
            }
        }

        /* Outputs, 180 ps clock to output */
        bus (temp_code) {
            bus_type          : bus_8;
            direction         : output;
            max_capacitance   : 46.08;
            related_power_pin  : VDD_SNS;
            related_ground_pin : VSS_SNS;
            timing () {
                related_pin     : "clk";
                timing_type     : rising_edge;
                timing_sense    : non_unate;
                cell_rise (scalar) { values ("180"); }
                cell_fall (scalar) { values ("180"); }
                rise_transition (scalar) { values ("20"); }
                fall_transition (scalar) { values ("20"); }
            }
        }
        pin (code_valid) {
            direction         : output;
            max_capacitance   : 46.08;
            related_power_pin  : VDD_SNS;
            related_ground_pin : VSS_SNS;
            timing () {
                related_pin     : "clk";
                timing_type     : rising_edge;
                timing_sense    : non_unate;
                cell_rise (scalar) { values ("180"); }
                cell_fall (scalar) { values ("180"); }
                rise_transition (scalar) { values ("20"); }
                fall_transition (scalar) { values ("20"); }
            }
        }
        pin (droop_alert) {
            direction         : output;
            max_capacitance   : 46.08;
            related_power_pin  : VDD_SNS;
            related_ground_pin : VSS_SNS;
            timing () {
                related_pin     : "clk";
                timing_type     : rising_edge;
                timing_sense    : non_unate;
                cell_rise (scalar) { values ("180"); }
                cell_fall (scalar) { values ("180"); }
                rise_transition (scalar) { values ("20"); }
                fall_transition (scalar) { values ("20"); }
            }
        }
    }
}
