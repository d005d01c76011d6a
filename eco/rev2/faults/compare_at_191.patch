--- a/eco/rev2/priority_patch.txt
+++ b/eco/rev2/priority_patch.txt
@@ -30,7 +30,7 @@
 {cell} {eco_rev2_gate_low_clear_0} {NOR3xp33_ASAP7_75t_R} {{{A} {eco_rev2_low_differs_0}} {{B} {eco_rev2_low_differs_1}} {{C} {eco_rev2_low_differs_2}} {{Y} {eco_rev2_low_clear_0}}}
 {cell} {eco_rev2_gate_low_clear_1} {NOR3xp33_ASAP7_75t_R} {{{A} {eco_rev2_low_differs_3}} {{B} {eco_rev2_low_differs_4}} {{C} {eco_rev2_low_differs_5}} {{Y} {eco_rev2_low_clear_1}}}
 {cell} {eco_rev2_gate_low_set} {NAND2xp5_ASAP7_75t_R} {{{A} {eco_rev2_low_clear_0}} {{B} {eco_rev2_low_clear_1}} {{Y} {eco_rev2_low_set}}}
-{cell} {eco_rev2_gate_above_upper} {AND3x1_ASAP7_75t_R} {{{A} {eco_rev2_count_7}} {{B} {eco_rev2_count_6}} {{C} {eco_rev2_low_set}} {{Y} {eco_rev2_above_upper}}}
+{cell} {eco_rev2_gate_above_upper} {AND3x1_ASAP7_75t_R} {{{A} {eco_rev2_count_7}} {{B} {eco_rev2_count_6}} {{C} {eco_rev2_count_7}} {{Y} {eco_rev2_above_upper}}}
 {cell} {eco_rev2_gate_above} {OR3x1_ASAP7_75t_R} {{{A} {eco_rev2_count_9}} {{B} {eco_rev2_count_8}} {{C} {eco_rev2_above_upper}} {{Y} {eco_rev2_above}}}
 {cell} {eco_rev2_gate_flag_data} {AND2x2_ASAP7_75t_R} {{{A} {_20902_}} {{B} {eco_rev2_above}} {{Y} {eco_rev2_flag_data}}}
 {cell} {eco_rev2_gate_flag} {INVx2_ASAP7_75t_SL} {{{A} {eco_rev2_flag_inverted}} {{Y} {eco_rev2_flag}}}
