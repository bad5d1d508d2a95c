/* Written by tests/cases/liberty_bad/make_case.py from build/views/hpic_part/hpic_part_fast.lib, with layout.tsv from build/liberty_check/hpic_part_fast.tsv. */
library (hpic_part_fast) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;

  voltage_map("VDD", 1.32);
  voltage_map("VSS", 0.00);
    lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039176,0.0966,0.174,0.3294,0.6408,1.263,2.507239");
    index_2("0,0.0186,0.039178,0.0966,0.174,0.3294,0.6408,1.263,2.507365");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.507239");
    index_2("0.0005253,0.0234,0.18,0.3");
  }
  lu_table_template(template_7) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0005253,0.0234,0.039,0.108,0.18,0.3");
  }
  lu_table_template(template_8) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0005253,0.0234,0.039,0.0648,0.18,0.3");
  }

  cell ("hpic_part") {
    area : 1577476.538;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("ant_in_sync") {
      direction : input;
      capacitance : 0.0037;
      rise_capacitance : 0.003744;
      rise_capacitance_range (0.003744, 0.003744);
      fall_capacitance : 0.003676;
      fall_capacitance_range (0.003676, 0.003676);
      max_transition : 2.50736;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.14996,0.14314,0.1356,0.11455,0.09532,0.06832,0.02961,-0.02756,-0.11779",\
 "0.16162,0.1548,0.14726,0.12621,0.10698,0.07998,0.04127,-0.0159,-0.10613",\
 "0.1745,0.16768,0.16013,0.13909,0.11986,0.09286,0.05415,-0.00302,-0.09326",\
 "0.21002,0.20321,0.19566,0.17462,0.15539,0.12839,0.08968,0.03251,-0.05773",\
 "0.2471,0.24029,0.23274,0.2117,0.19247,0.16547,0.12676,0.06959,-0.02065",\
 "0.30225,0.29543,0.28789,0.26684,0.24761,0.22061,0.1819,0.12473,0.03449",\
 "0.37775,0.37093,0.36339,0.34234,0.32311,0.29611,0.2574,0.20023,0.10999",\
 "0.4795,0.47268,0.46514,0.44409,0.42486,0.39786,0.35915,0.30198,0.21175",\
 "0.61644,0.60962,0.60208,0.58103,0.5618,0.5348,0.49609,0.43892,0.34869");
        }
        fall_constraint(template_1) {
 values("0.20128,0.19446,0.18692,0.16589,0.148,0.12338,0.08973,0.04169,-0.01811",\
 "0.21294,0.20612,0.19858,0.17755,0.15966,0.13504,0.10139,0.05335,-0.00645",\
 "0.22582,0.219,0.21146,0.19042,0.17254,0.14792,0.11427,0.06622,0.00643",\
 "0.26135,0.25453,0.24699,0.22595,0.20807,0.18345,0.1498,0.10175,0.04195",\
 "0.29843,0.29161,0.28407,0.26303,0.24515,0.22053,0.18688,0.13883,0.07903",\
 "0.35357,0.34675,0.33921,0.31817,0.30029,0.27567,0.24202,0.19397,0.13418",\
 "0.42907,0.42225,0.41471,0.39367,0.37579,0.35117,0.31752,0.26947,0.20968",\
 "0.53082,0.524,0.51646,0.49543,0.47754,0.45292,0.41927,0.37123,0.31143",\
 "0.66776,0.66094,0.6534,0.63237,0.61448,0.58986,0.55621,0.50817,0.44837");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-0.01859,-0.01105,-0.00272,0.02054,0.0418,0.07164,0.11443,0.17761,0.27735",\
 "-0.02914,-0.0216,-0.01326,0.00999,0.03125,0.06109,0.10388,0.16706,0.2668",\
 "-0.04079,-0.03325,-0.02492,-0.00166,0.0196,0.04944,0.09223,0.15541,0.25515",\
 "-0.07293,-0.0654,-0.05706,-0.0338,-0.01255,0.0173,0.06008,0.12327,0.223",\
 "-0.10648,-0.09895,-0.09061,-0.06735,-0.04609,-0.01625,0.02653,0.08972,0.18945",\
 "-0.15637,-0.14884,-0.1405,-0.11724,-0.09598,-0.06614,-0.02336,0.03983,0.13956",\
 "-0.22468,-0.21715,-0.20881,-0.18555,-0.16429,-0.13445,-0.09167,-0.02848,0.07125",\
 "-0.31674,-0.30921,-0.30087,-0.27761,-0.25636,-0.22651,-0.18373,-0.12054,-0.02081",\
 "-0.44064,-0.4331,-0.42477,-0.40151,-0.38025,-0.35041,-0.30763,-0.24444,-0.14471");
        }
        fall_constraint(template_1) {
 values("-0.0621,-0.05457,-0.04624,-0.02298,-0.00322,0.02399,0.06119,0.11429,0.18042",\
 "-0.07265,-0.06512,-0.05678,-0.03353,-0.01377,0.01345,0.05064,0.10374,0.16987",\
 "-0.0843,-0.07677,-0.06844,-0.04518,-0.02542,0.00179,0.03899,0.09209,0.15822",\
 "-0.11645,-0.10892,-0.10058,-0.07733,-0.05756,-0.03035,0.00684,0.05995,0.12607",\
 "-0.15,-0.14246,-0.13413,-0.11088,-0.09111,-0.0639,-0.02671,0.0264,0.09252",\
 "-0.19989,-0.19235,-0.18402,-0.16077,-0.141,-0.11379,-0.0766,-0.02349,0.04263",\
 "-0.2682,-0.26066,-0.25233,-0.22908,-0.20931,-0.1821,-0.14491,-0.0918,-0.02568",\
 "-0.36026,-0.35272,-0.34439,-0.32114,-0.30137,-0.27416,-0.23697,-0.18386,-0.11774",\
 "-0.48416,-0.47662,-0.46829,-0.44504,-0.42527,-0.39806,-0.36087,-0.30776,-0.24163");
        }
      }
    }
    pin("ant_out_valid") {
      direction : output;
      capacitance : 0.0005;
      rise_capacitance : 0.000525;
      rise_capacitance_range (0.000525, 0.000525);
      fall_capacitance : 0.000525;
      fall_capacitance_range (0.000525, 0.000525);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_6) {
 values("0.81945,0.86327,1.1415,1.35433",\
 "0.87666,0.92048,1.19871,1.41154",\
 "0.91197,0.95579,1.23402,1.44685",\
 "0.96449,1.00831,1.28654,1.49937",\
 "1.03639,1.08021,1.35845,1.57127",\
 "1.1333,1.17712,1.45535,1.66818",\
 "1.26372,1.30754,1.58577,1.7986");
        }
        rise_transition(template_7) {
 values("0.01088,0.06564,0.10561,0.28328,0.46894,0.77848");
        }
        cell_fall(template_6) {
 values("0.80459,0.84315,1.07689,1.25554",\
 "0.86179,0.90036,1.13409,1.31275",\
 "0.89711,0.93567,1.16941,1.34806",\
 "0.94962,0.98819,1.22192,1.40058",\
 "1.02153,1.0601,1.29383,1.47248",\
 "1.11844,1.157,1.39074,1.56939",\
 "1.24885,1.28742,1.52115,1.69981");
        }
        fall_transition(template_8) {
 values("0.00995,0.05387,0.08587,0.13927,0.37879,0.62828");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_6) {
 values("0.81986,0.86368,1.14191,1.35474",\
 "0.87706,0.92088,1.19912,1.41194",\
 "0.91238,0.9562,1.23443,1.44726",\
 "0.96489,1.00871,1.28695,1.49977",\
 "1.0368,1.08062,1.35885,1.57168",\
 "1.1337,1.17752,1.45576,1.66859",\
 "1.26412,1.30794,1.58618,1.799");
        }
        rise_transition(template_7) {
 values("0.01095,0.0657,0.10567,0.28335,0.46901,0.77854");
        }
        cell_fall(template_6) {
 values("0.8051,0.84366,1.0774,1.25605",\
 "0.8623,0.90087,1.1346,1.31326",\
 "0.89762,0.93618,1.16992,1.34857",\
 "0.95013,0.9887,1.22243,1.40109",\
 "1.02204,1.0606,1.29434,1.47299",\
 "1.11894,1.15751,1.39124,1.5699",\
 "1.24936,1.28793,1.52166,1.70032");
        }
        fall_transition(template_8) {
 values("0.01004,0.05397,0.08597,0.13936,0.37889,0.62838");
        }
      }
    }
  }
}
