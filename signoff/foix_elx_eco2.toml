include = "signoff/foix_elx.limits.toml"
name = "foix_elx_eco2"
design = "$build/eco2/src/design.json"

# The build folder is a variable so that a trial build elsewhere can be judged (-D build=...).
[vars]
build = "build"

# The kit's own SRAM views state A_DOUT's load limit as 0.064 pF. The flow platform's copy gives
# it as the string "6.4e-14", which sign-off would read as no load at all.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/flow/results/ihp-sg13g2/foix_elx/eco2_synth/1_2_yosys.v"
odb = "$build/flow/results/ihp-sg13g2/foix_elx/eco2/6_final.odb"
gds = "$build/flow/results/ihp-sg13g2/foix_elx/eco2/6_final.gds"

# ECO 2 is patched into the first revision's database. Its new flops join existing clock leaves
# and scan chains, and the gates that only the changed registers read are removed.
[frozen]
start = "$build/flow/results/ihp-sg13g2/foix_elx/eco1/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
# The gates removed with the old cones of the changed registers are those that flow/eco2.tcl lists
# in 5_6_eco2_removed.txt, and the moved start cells those that stand elsewhere in the final DEF
# than in the first revision's, written here by make eco2_except (scripts/write_eco2_except.py).
# The removed gates and the moved cells are those of ECO 2 in run 047 (the mended patch). The list is written again
# whenever the base is synthesized or ECO 2 run anew.
except = ["u_errors.*", "u_ecc.class_*", "u_cfg.answer_length[3]$_SDFFE_PP0P_", "u_cfg.answer_marked$_SDFFE_PP0P_", "u_cfg.answer_q[9]$_DFFE_PP_", "u_cfg.cfg_clear_q$_DFF_P_", "u_cfg.given_value[0]$_DFFE_PP_", "u_cfg.given_value[1]$_DFFE_PP_",
          "u_cfg.given_value[2]$_DFFE_PP_", "u_cfg.given_value[3]$_DFFE_PP_", "u_cfg.given_value[4]$_DFFE_PP_", "u_cfg.given_value[5]$_DFFE_PP_", "u_cfg.given_value[6]$_DFFE_PP_", "u_cfg.given_value[7]$_DFFE_PP_", "u_cfg.held$_SDFFE_PP0P_", "u_cfg.held_register[0]$_DFFE_PP_",
          "u_cfg.held_register[1]$_DFFE_PP_", "u_cfg.u_fifo_out.entry_marked[0]$_DFFE_PP_", "u_cfg.u_fifo_out.entry_marked[1]$_DFFE_PP_", "u_cfg.u_fifo_out.entry_marked[2]$_DFFE_PP_", "u_cfg.u_fifo_out.entry_marked[3]$_DFFE_PP_", "u_cfg.u_fifo_out.entry_marked[4]$_DFFE_PP_", "u_cfg.u_fifo_out.entry_marked[5]$_DFFE_PP_", "u_cfg.u_fifo_out.entry_marked[6]$_DFFE_PP_",
          "u_cfg.u_fifo_out.entry_marked[7]$_DFFE_PP_", "u_cfg.u_fifo_out.out_marked$_DFFE_PN0P_", "u_cfg.u_fifo_out.taken$_DFF_P_", "u_cfg.u_fifo_out.u_sync_request.q$_DFF_P_", "u_cfg.u_fifo_out.u_sync_request.stage1$_DFF_P_", "u_cfg.u_sync_taken.q$_DFF_P_", "u_cfg.u_sync_taken.stage1$_DFF_P_", "_42793_",
          "_42858_", "_42865_", "_44049_", "_44086_", "_44141_", "_44186_", "_44343_", "_44649_",
          "_44655_", "_44662_", "_44668_", "_44675_", "_44682_", "_44689_", "_45023_", "_42852_",
          "_42851_", "_42844_", "_42843_", "_42850_", "_42849_", "_42785_", "_42784_", "_42771_",
          "_42767_", "_42857_", "_42856_", "_42854_", "_42864_", "_44079_", "_44078_", "_44085_",
          "_44133_", "_44131_", "_44130_", "_44122_", "_44127_", "_44126_", "_44129_", "_44128_",
          "_44138_", "_44140_", "_44137_", "_44221_", "_44185_", "_44342_", "_44295_", "_44266_",
          "_44230_", "_44224_", "_44222_", "_44223_", "_44227_", "_44241_", "_44233_", "_44231_",
          "_44232_", "_44236_", "_44235_", "_44239_", "_44240_", "_44253_", "_44244_", "_44242_",
          "_44243_", "_44247_", "_44246_", "_44250_", "_44248_", "_44249_", "_44252_", "_44245_",
          "_44265_", "_44256_", "_44259_", "_44257_", "_44258_", "_44261_", "_44226_", "_44264_",
          "_44262_", "_44263_", "_44294_", "_44274_", "_44268_", "_44255_", "_44267_", "_44271_",
          "_44270_", "_44273_", "_44284_", "_44277_", "_44275_", "_44276_", "_44279_", "_44225_",
          "_44278_", "_44281_", "_44260_", "_44280_", "_44283_", "_44282_", "_44293_", "_44287_",
          "_44285_", "_44286_", "_44290_", "_44288_", "_44289_", "_44291_", "_44316_", "_44299_",
          "_44297_", "_44298_", "_44302_", "_44304_", "_44315_", "_44309_", "_44305_", "_44237_",
          "_44307_", "_44308_", "_44312_", "_44310_", "_44311_", "_44313_", "_44234_", "_44314_",
          "_44341_", "_44324_", "_44319_", "_44321_", "_44322_", "_44323_", "_44329_", "_44325_",
          "_44300_", "_44301_", "_44340_", "_44334_", "_44330_", "_44296_", "_44331_", "_44333_",
          "_44337_", "_44335_", "_44320_", "_44336_", "_44317_", "_44318_", "_44338_", "_44339_",
          "_44303_", "_44648_", "_44644_", "_44645_", "_44646_", "_44647_", "_44651_", "_44650_",
          "_44077_", "_44652_", "_44661_", "_44657_", "_44658_", "_44659_", "_44660_", "_44667_",
          "_44666_", "_44664_", "_44663_", "_44665_", "_44674_", "_44671_", "_44672_", "_44673_",
          "_44681_", "_44677_", "_44678_", "_44679_", "_44680_", "_44688_", "_44685_", "_44686_",
          "_44687_", "_44075_", "_44074_", "_45021_", "_45022_", "fanout3936", "_23818_", "_23867_",
          "_23875_", "_24871_", "_24925_", "_25676_", "_26393_", "_33233_", "_35201_", "_35208_",
          "_35293_", "_35505_", "_40139_", "_40152_", "_40191_", "_40638_", "_41257_", "_41260_",
          "_41604_", "_41615_", "_41620_", "_41737_", "_42420_", "_42786_", "_42827_", "_44064_",
          "_44181_", "closure3_rebuffer_810474", "fanout10456", "fanout3934", "fanout4042", "fanout4045", "fanout4350", "fanout4415",
          "fanout4416", "fanout4422", "fanout4429", "fanout4436", "fanout4437", "fanout4439", "fanout4442", "fanout4454",
          "fanout4459", "fanout4470", "fanout4479", "fanout4486", "fanout4487", "fanout4500", "fanout4508", "fanout4509",
          "fanout4510", "fanout4580", "fanout4584", "fanout4618", "fanout4788", "fanout4791", "fanout4803", "fanout4829",
          "fanout5189", "fanout5195", "fanout5207", "fanout5213", "fanout5215", "fanout5216", "fanout5223", "fanout5224",
          "fanout5226", "fanout5227", "fanout5231", "fanout5235", "fanout5238", "fanout5262", "fanout5265", "fanout5266",
          "fanout5267", "fanout5268", "fanout5796", "fanout5848", "fanout5893", "fanout5894", "fanout5896", "fanout5897",
          "fanout5898", "fanout5899", "fanout5901", "fanout5902", "fanout5908", "fanout5915", "fanout5917", "fanout5918",
          "fanout5919", "fanout5921", "fanout5923", "fanout5925", "fanout5926", "fanout5928", "fanout5929", "fanout5931",
          "fanout5932", "fanout5933", "fanout5936", "fanout5943", "fanout5944", "fanout6535", "fanout6763", "fanout6855",
          "fanout6875", "fanout6876", "fanout6884", "fanout6889", "fanout7191", "fanout7256", "fanout7287", "fanout7294",
          "fanout7311", "fanout7492", "fanout7692", "fanout7701", "fanout7703", "fanout7723", "fanout7728", "fanout7729",
          "fanout7849", "fanout7850", "fanout7888", "fanout8166", "fanout8235", "fanout8571", "fanout8683", "fanout8734",
          "fanout8748", "fanout8821", "fanout8896", "fanout8912", "fanout9021", "fanout9040", "fanout9053", "fanout9093",
          "fanout9277", "fanout9280", "fanout9282", "fanout9284", "fanout9308", "fanout9320", "fanout9694", "fanout9695",
          "rebuffer10164", "rebuffer9898", "rebuffer9904", "rebuffer9915", "spare_copy0_0", "spare_copy0_1", "spare_copy0_2", "spare_copy0_3",
          "spare_copy0_4", "spare_copy0_5", "spare_copy0_6", "spare_copy0_7", "spare_copy0_8", "spare_copy0_9", "spare_copy0_tie", "u_ctrl.u_copy0._081_",
          "u_ctrl.u_copy0._082_", "u_ctrl.u_copy0._083_", "u_ctrl.u_copy0._084_", "u_ctrl.u_copy0._085_", "u_ctrl.u_copy0._088_", "u_ctrl.u_copy0._089_", "u_ctrl.u_copy0._090_", "u_ctrl.u_copy0._091_",
          "u_ctrl.u_copy0._092_", "u_ctrl.u_copy0._093_", "u_ctrl.u_copy0._094_", "u_ctrl.u_copy0._095_", "u_ctrl.u_copy0._096_", "u_ctrl.u_copy0._097_", "u_ctrl.u_copy0._098_", "u_ctrl.u_copy0._099_",
          "u_ctrl.u_copy0._100_", "u_ctrl.u_copy0._101_", "u_ctrl.u_copy0._102_", "u_ctrl.u_copy0._103_", "u_ctrl.u_copy0._104_", "u_ctrl.u_copy0._105_", "u_ctrl.u_copy0._106_", "u_ctrl.u_copy0._107_",
          "u_ctrl.u_copy0._108_", "u_ctrl.u_copy0._109_", "u_ctrl.u_copy0._110_", "u_ctrl.u_copy0._111_", "u_ctrl.u_copy0._112_", "u_ctrl.u_copy0._113_", "u_ctrl.u_copy0._114_", "u_ctrl.u_copy0._115_",
          "u_ctrl.u_copy0._116_", "u_ctrl.u_copy0._117_", "u_ctrl.u_copy0._118_", "u_ctrl.u_copy0._119_", "u_ctrl.u_copy0._120_", "u_ctrl.u_copy0._121_", "u_ctrl.u_copy0._122_", "u_ctrl.u_copy0._123_",
          "u_ctrl.u_copy0._124_", "u_ctrl.u_copy0._125_", "u_ctrl.u_copy0._126_", "u_ctrl.u_copy0._127_", "u_ctrl.u_copy0._128_", "u_ctrl.u_copy0._129_", "u_ctrl.u_copy0._130_", "u_ctrl.u_copy0._131_",
          "u_ctrl.u_copy0._132_", "u_ctrl.u_copy0._133_", "u_ctrl.u_copy0._134_", "u_ctrl.u_copy0._135_", "u_ctrl.u_copy0._136_", "u_ctrl.u_copy0._137_", "u_ctrl.u_copy0._138_", "u_ctrl.u_copy0._139_",
          "u_ctrl.u_copy0._140_", "u_ctrl.u_copy0._141_", "u_ctrl.u_copy0._142_", "u_ctrl.u_copy0._143_", "u_ctrl.u_copy0._145_", "u_ctrl.u_copy0._146_", "u_ctrl.u_copy0._147_", "u_ctrl.u_copy0._148_",
          "u_ctrl.u_copy0._149_", "u_ctrl.u_copy0._150_", "u_ctrl.u_copy0._151_", "u_ctrl.u_copy0._152_", "u_ctrl.u_copy0._153_", "u_ctrl.u_copy0._154_", "u_ctrl.u_copy0._155_", "u_ctrl.u_copy0._156_",
          "u_ctrl.u_copy0._157_", "u_ctrl.u_copy0._158_", "u_ctrl.u_copy0._159_", "u_ctrl.u_copy0._160_", "u_ctrl.u_copy0._161_", "u_ctrl.u_copy0.active_mapping[0]$_SDFF_PP0_", "u_ctrl.u_copy0.active_mapping[0]$_SDFF_PP0__3534", "u_ctrl.u_copy0.active_mapping[1]$_SDFF_PP0_",
          "u_ctrl.u_copy0.active_mapping[1]$_SDFF_PP0__3535", "u_ctrl.u_copy0.active_mapping[2]$_SDFF_PP0_", "u_ctrl.u_copy0.active_mapping[2]$_SDFF_PP0__3536", "u_ctrl.u_copy0.active_set$_SDFF_PP0_", "u_ctrl.u_copy0.active_set$_SDFF_PP0__3537", "u_ctrl.u_copy0.ecc_set$_DFF_P__3538", "u_ctrl.u_copy0.fanout3991", "u_ctrl.u_copy0.fanout3992",
          "u_ctrl.u_copy0.fanout3993", "u_ctrl.u_copy0.fanout4179", "u_ctrl.u_copy0.fanout4496", "u_ctrl.u_copy0.fanout4501", "u_ctrl.u_copy0.fanout9690", "u_ctrl.u_copy0.fanout9691", "u_ctrl.u_copy0.fanout9806", "u_ctrl.u_copy0.frame[0]$_SDFF_PP1_",
          "u_ctrl.u_copy0.frame[0]$_SDFF_PP1__3539", "u_ctrl.u_copy0.frame[1]$_SDFF_PP1_", "u_ctrl.u_copy0.frame[1]$_SDFF_PP1__3540", "u_ctrl.u_copy0.last_slot$_SDFF_PP1_", "u_ctrl.u_copy0.last_slot$_SDFF_PP1__3541", "u_ctrl.u_copy0.pending$_SDFF_PP0_", "u_ctrl.u_copy0.pending$_SDFF_PP0__3542", "u_ctrl.u_copy0.pending_mapping[0]$_SDFF_PP0_",
          "u_ctrl.u_copy0.pending_mapping[0]$_SDFF_PP0__3543", "u_ctrl.u_copy0.pending_mapping[1]$_SDFF_PP0_", "u_ctrl.u_copy0.pending_mapping[1]$_SDFF_PP0__3544", "u_ctrl.u_copy0.pending_mapping[2]$_SDFF_PP0__3545", "u_ctrl.u_copy0.read_frame[0]$_SDFF_PP0_", "u_ctrl.u_copy0.read_frame[0]$_SDFF_PP0__3546", "u_ctrl.u_copy0.read_frame[1]$_SDFF_PP0_", "u_ctrl.u_copy0.read_frame[1]$_SDFF_PP0__3547",
          "u_ctrl.u_copy0.read_valid$_SDFF_PP0_", "u_ctrl.u_copy0.read_valid$_SDFF_PP0__3548", "u_ctrl.u_copy0.running$_SDFF_PP0_", "u_ctrl.u_copy0.running$_SDFF_PP0__3549", "u_ctrl.u_copy0.slot[0]$_SDFF_PP1_", "u_ctrl.u_copy0.slot[0]$_SDFF_PP1__3550", "u_ctrl.u_copy0.slot[1]$_SDFF_PP1_", "u_ctrl.u_copy0.slot[1]$_SDFF_PP1__3551",
          "u_ctrl.u_copy0.slot[2]$_SDFF_PP1_", "u_ctrl.u_copy0.slot[2]$_SDFF_PP1__3552", "u_ctrl.u_copy0.table_mapping[0]$_SDFF_PP0__3553", "u_ctrl.u_copy0.table_mapping[1]$_SDFF_PP0_", "u_ctrl.u_copy0.table_mapping[1]$_SDFF_PP0__3554", "u_ctrl.u_copy0.table_mapping[2]$_SDFF_PP0_", "u_ctrl.u_copy0.table_mapping[2]$_SDFF_PP0__3555", "u_ctrl.u_copy0.table_set$_SDFF_PP0__3556",
          "u_ctrl.u_copy0.take$_SDFF_PP0_", "u_ctrl.u_copy0.take$_SDFF_PP0__3557", "u_ecc.u_dec0._421_", "u_ecc.u_dec2._304_", "u_ecc.u_dec4._403_", "u_ecc.u_dec5._282_", "u_ecc.u_dec5._382_", "u_ecc.u_dec6._326_",
          "u_ecc.u_dec6._373_", "u_ecc.u_dec6._376_", "u_ecc.u_dec6._380_", "u_ecc.u_dec6._381_", "u_ecc.u_dec6._382_", "u_ecc.u_dec6._403_", "u_ecc.u_dec6._421_", "u_ecc.u_dec6._435_",
          "u_ecc.u_dec6._437_", "u_ecc.u_dec7._282_", "u_ecc.u_dec7._303_", "u_ecc.u_dec7._304_", "u_ecc.u_dec7._324_", "u_ecc.u_dec7._326_", "u_ecc.u_dec7._356_", "u_ecc.u_dec7._403_",
          "u_ecc.u_dec7._421_", "u_ecc.u_dec7._437_", "u_ecc.u_dec7.wire4076", "u_ecc.u_dec7.wire4082", "u_staging.g_group[0].read_q[12]$_DFF_PN0_", "u_staging.g_group[0].read_q[19]$_DFF_PN0_", "u_staging.g_group[0].read_q[20]$_DFF_PN0_", "u_staging.g_group[0].read_q[21]$_DFF_PN0_",
          "u_staging.g_group[0].read_q[4]$_DFF_PN0_", "u_staging.g_group[0].read_q[5]$_DFF_PN0_", "u_staging.g_group[0].read_q[7]$_DFF_PN0_", "u_staging.g_group[1].read_q[11]$_DFF_PN0_", "u_staging.g_group[1].read_q[1]$_DFF_PN0_", "u_xbar.select_q[165]$_DFF_P__3350", "u_xbar.select_q[189]$_DFF_P__3376", "u_xbar.select_q[194]$_DFF_P_",
          "u_xbar.select_q[240]$_DFF_P_", "u_xbar.select_q[59]$_DFF_P_", "u_xbar.select_q[59]$_DFF_P__3488", "wire4503"]
reason = "the error flags, the corrected-read count, the set tag and the class registers, and the give-back's flops of the configuration path (held value and register, answer marks, the taken flag and its two synchronizers, and registers that the base's synthesis had merged), are new flops on leaves with free sinks, listed by name from the ECO's leaf report where no pattern covers them; the 191 listed gates of synthesis names fed only the replaced cones of the changed registers and were removed; the other 334 listed start cells stand elsewhere than in the first revision: drivers that the ECO's sizing step or its closure rounds resized, which the legalizer moved to fit the larger cell, and their neighbours, which the legalizer freed and moved to make room (most around the frame controller's first copy and decoders 6 and 7, run 047)"

[[goal]]
figure = "eco2_cells"
value = "cells_added + cells_moved"
max = 300

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin at the floorplan and stitches the chains after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ingress_data[6]", "ingress_data[7]", "ingress_data[9]", "ingress_data[10]", "ingress_data[11]", "ingress_data[13]", "ingress_data[14]", "ingress_data[15]",
         "ingress_data[22]", "ingress_data[23]", "ingress_data[25]", "ingress_data[26]", "ingress_data[27]", "ingress_data[29]", "ingress_data[30]", "ingress_data[31]",
         "ingress_data[38]", "ingress_data[39]", "ingress_data[41]", "ingress_data[42]", "ingress_data[43]", "ingress_data[45]", "ingress_data[46]", "ingress_data[47]",
         "ingress_data[54]", "ingress_data[55]", "ingress_data[57]", "ingress_data[58]", "ingress_data[59]", "ingress_data[61]", "ingress_data[62]", "ingress_data[63]",
         "ingress_data[70]", "ingress_data[71]", "ingress_data[73]", "ingress_data[74]", "ingress_data[75]", "ingress_data[77]", "ingress_data[78]", "ingress_data[79]",
         "ingress_data[86]", "ingress_data[87]", "ingress_data[89]", "ingress_data[90]", "ingress_data[91]", "ingress_data[93]", "ingress_data[94]", "ingress_data[95]",
         "ingress_data[102]", "ingress_data[103]", "ingress_data[105]", "ingress_data[106]", "ingress_data[107]", "ingress_data[109]", "ingress_data[110]", "ingress_data[111]",
         "ingress_data[118]", "ingress_data[119]", "ingress_data[121]", "ingress_data[122]", "ingress_data[123]", "ingress_data[125]", "ingress_data[126]", "ingress_data[127]"]
reason = "ports 4g+2 and 4g+3 of a group carry at most one bit a cycle and port 4g+1 at most two, so the gearbox never reads their upper data bits"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_fifo_in.read_gray", "u_cfg.u_fifo_in.write_gray", "u_cfg.u_fifo_out.read_gray", "u_cfg.u_fifo_out.write_gray",
        "u_cfg.u_fifo_in.write_count[3]", "u_cfg.u_fifo_out.read_count[3]", "u_cfg.u_fifo_out.write_count[3]"]
reason = "Gray pointers of the two configuration FIFOs into their sync_2ff; synthesis merged each pointer's top bit with the equal top bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.held", "u_cfg.u_fifo_out.taken"]
reason = "handshake of a clearing read's answer: the held level into the sync_2ff of clk_sc and the taken flag back into the sync_2ff of clk_core, each a flop output that changes only after the other side has seen the last change"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_fifo_in.entry", "u_cfg.u_fifo_out.entry", "u_cfg.u_fifo_out.entry_marked"]
reason = "FIFO words are read only at entries that the synchronised write pointer shows written, and are not written again until the synchronised read pointer has passed them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_sc_n"]
reason = "each reset is asserted asynchronously into the reset_sync of its domain and of the configuration path, and sampled by the sync_2ff that makes the synchronous clears"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_sc_n"]
reason = "with test_mode high the resets bypass their synchronisers and the tester changes them only between shift cycles"

# PORT TIMING
# Clocks and resets have the same drivers as the data ports.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

# Test ports against the clock of their own chain.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = "ingress_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "egress_*"
modes = ["shift"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "downlink_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "downlink_out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# POWER
# The chip's TopMetal2 straps feed the grid where they cross our TopMetal1 straps. We assume one
# strap of each net every 150 um, west to east, VDD from y = 37.5 um and VSS from y = 112.5 um.
[power]
mode = "func"
# FEED POINTS (scripts/power_sources.tcl)
sources.VDD = [
    ["TopMetal1", 1724.680, 37.500],
    ["TopMetal1", 1724.680, 187.500],
    ["TopMetal1", 1724.680, 337.500],
    ["TopMetal1", 1724.680, 487.500],
    ["TopMetal1", 1724.680, 637.500],
    ["TopMetal1", 1724.680, 787.500],
    ["TopMetal1", 1724.680, 937.500],
    ["TopMetal1", 1724.680, 1087.500],
    ["TopMetal1", 1649.080, 37.500],
    ["TopMetal1", 1649.080, 187.500],
    ["TopMetal1", 1649.080, 337.500],
    ["TopMetal1", 1649.080, 487.500],
    ["TopMetal1", 1649.080, 637.500],
    ["TopMetal1", 1649.080, 787.500],
    ["TopMetal1", 1649.080, 937.500],
    ["TopMetal1", 1649.080, 1087.500],
    ["TopMetal1", 1573.480, 37.500],
    ["TopMetal1", 1573.480, 187.500],
    ["TopMetal1", 1573.480, 337.500],
    ["TopMetal1", 1573.480, 487.500],
    ["TopMetal1", 1573.480, 637.500],
    ["TopMetal1", 1573.480, 787.500],
    ["TopMetal1", 1573.480, 937.500],
    ["TopMetal1", 1573.480, 1087.500],
    ["TopMetal1", 1497.880, 37.500],
    ["TopMetal1", 1497.880, 187.500],
    ["TopMetal1", 1497.880, 337.500],
    ["TopMetal1", 1497.880, 487.500],
    ["TopMetal1", 1497.880, 637.500],
    ["TopMetal1", 1497.880, 787.500],
    ["TopMetal1", 1497.880, 937.500],
    ["TopMetal1", 1497.880, 1087.500],
    ["TopMetal1", 1422.280, 37.500],
    ["TopMetal1", 1422.280, 187.500],
    ["TopMetal1", 1422.280, 337.500],
    ["TopMetal1", 1422.280, 487.500],
    ["TopMetal1", 1422.280, 637.500],
    ["TopMetal1", 1422.280, 787.500],
    ["TopMetal1", 1422.280, 937.500],
    ["TopMetal1", 1422.280, 1087.500],
    ["TopMetal1", 1346.680, 37.500],
    ["TopMetal1", 1346.680, 187.500],
    ["TopMetal1", 1346.680, 337.500],
    ["TopMetal1", 1346.680, 487.500],
    ["TopMetal1", 1346.680, 637.500],
    ["TopMetal1", 1346.680, 787.500],
    ["TopMetal1", 1346.680, 937.500],
    ["TopMetal1", 1346.680, 1087.500],
    ["TopMetal1", 1271.080, 37.500],
    ["TopMetal1", 1271.080, 187.500],
    ["TopMetal1", 1271.080, 337.500],
    ["TopMetal1", 1271.080, 487.500],
    ["TopMetal1", 1271.080, 637.500],
    ["TopMetal1", 1271.080, 787.500],
    ["TopMetal1", 1271.080, 937.500],
    ["TopMetal1", 1271.080, 1087.500],
    ["TopMetal1", 1195.480, 37.500],
    ["TopMetal1", 1195.480, 187.500],
    ["TopMetal1", 1195.480, 337.500],
    ["TopMetal1", 1195.480, 487.500],
    ["TopMetal1", 1195.480, 637.500],
    ["TopMetal1", 1195.480, 787.500],
    ["TopMetal1", 1195.480, 937.500],
    ["TopMetal1", 1195.480, 1087.500],
    ["TopMetal1", 1119.880, 37.500],
    ["TopMetal1", 1119.880, 187.500],
    ["TopMetal1", 1119.880, 337.500],
    ["TopMetal1", 1119.880, 487.500],
    ["TopMetal1", 1119.880, 637.500],
    ["TopMetal1", 1119.880, 787.500],
    ["TopMetal1", 1119.880, 937.500],
    ["TopMetal1", 1119.880, 1087.500],
    ["TopMetal1", 1044.280, 37.500],
    ["TopMetal1", 1044.280, 187.500],
    ["TopMetal1", 1044.280, 337.500],
    ["TopMetal1", 1044.280, 487.500],
    ["TopMetal1", 1044.280, 637.500],
    ["TopMetal1", 1044.280, 787.500],
    ["TopMetal1", 1044.280, 937.500],
    ["TopMetal1", 1044.280, 1087.500],
    ["TopMetal1", 968.680, 37.500],
    ["TopMetal1", 968.680, 187.500],
    ["TopMetal1", 968.680, 337.500],
    ["TopMetal1", 968.680, 487.500],
    ["TopMetal1", 968.680, 637.500],
    ["TopMetal1", 968.680, 787.500],
    ["TopMetal1", 968.680, 937.500],
    ["TopMetal1", 968.680, 1087.500],
    ["TopMetal1", 893.080, 37.500],
    ["TopMetal1", 893.080, 187.500],
    ["TopMetal1", 893.080, 337.500],
    ["TopMetal1", 893.080, 487.500],
    ["TopMetal1", 893.080, 637.500],
    ["TopMetal1", 893.080, 787.500],
    ["TopMetal1", 893.080, 937.500],
    ["TopMetal1", 893.080, 1087.500],
    ["TopMetal1", 817.480, 37.500],
    ["TopMetal1", 817.480, 187.500],
    ["TopMetal1", 817.480, 337.500],
    ["TopMetal1", 817.480, 487.500],
    ["TopMetal1", 817.480, 637.500],
    ["TopMetal1", 817.480, 787.500],
    ["TopMetal1", 817.480, 937.500],
    ["TopMetal1", 817.480, 1087.500],
    ["TopMetal1", 741.880, 37.500],
    ["TopMetal1", 741.880, 187.500],
    ["TopMetal1", 741.880, 337.500],
    ["TopMetal1", 741.880, 487.500],
    ["TopMetal1", 741.880, 637.500],
    ["TopMetal1", 741.880, 787.500],
    ["TopMetal1", 741.880, 937.500],
    ["TopMetal1", 741.880, 1087.500],
    ["TopMetal1", 666.280, 37.500],
    ["TopMetal1", 666.280, 187.500],
    ["TopMetal1", 666.280, 337.500],
    ["TopMetal1", 666.280, 487.500],
    ["TopMetal1", 666.280, 637.500],
    ["TopMetal1", 666.280, 787.500],
    ["TopMetal1", 666.280, 937.500],
    ["TopMetal1", 666.280, 1087.500],
    ["TopMetal1", 590.680, 37.500],
    ["TopMetal1", 590.680, 187.500],
    ["TopMetal1", 590.680, 337.500],
    ["TopMetal1", 590.680, 487.500],
    ["TopMetal1", 590.680, 637.500],
    ["TopMetal1", 590.680, 787.500],
    ["TopMetal1", 590.680, 937.500],
    ["TopMetal1", 590.680, 1087.500],
    ["TopMetal1", 515.080, 37.500],
    ["TopMetal1", 515.080, 187.500],
    ["TopMetal1", 515.080, 337.500],
    ["TopMetal1", 515.080, 487.500],
    ["TopMetal1", 515.080, 637.500],
    ["TopMetal1", 515.080, 787.500],
    ["TopMetal1", 515.080, 937.500],
    ["TopMetal1", 515.080, 1087.500],
    ["TopMetal1", 439.480, 37.500],
    ["TopMetal1", 439.480, 187.500],
    ["TopMetal1", 439.480, 337.500],
    ["TopMetal1", 439.480, 487.500],
    ["TopMetal1", 439.480, 637.500],
    ["TopMetal1", 439.480, 787.500],
    ["TopMetal1", 439.480, 937.500],
    ["TopMetal1", 439.480, 1087.500],
    ["TopMetal1", 363.880, 37.500],
    ["TopMetal1", 363.880, 187.500],
    ["TopMetal1", 363.880, 337.500],
    ["TopMetal1", 363.880, 487.500],
    ["TopMetal1", 363.880, 637.500],
    ["TopMetal1", 363.880, 787.500],
    ["TopMetal1", 363.880, 937.500],
    ["TopMetal1", 363.880, 1087.500],
    ["TopMetal1", 288.280, 37.500],
    ["TopMetal1", 288.280, 187.500],
    ["TopMetal1", 288.280, 337.500],
    ["TopMetal1", 288.280, 487.500],
    ["TopMetal1", 288.280, 637.500],
    ["TopMetal1", 288.280, 787.500],
    ["TopMetal1", 288.280, 937.500],
    ["TopMetal1", 288.280, 1087.500],
    ["TopMetal1", 212.680, 37.500],
    ["TopMetal1", 212.680, 187.500],
    ["TopMetal1", 212.680, 337.500],
    ["TopMetal1", 212.680, 487.500],
    ["TopMetal1", 212.680, 637.500],
    ["TopMetal1", 212.680, 787.500],
    ["TopMetal1", 212.680, 937.500],
    ["TopMetal1", 212.680, 1087.500],
    ["TopMetal1", 137.080, 37.500],
    ["TopMetal1", 137.080, 187.500],
    ["TopMetal1", 137.080, 337.500],
    ["TopMetal1", 137.080, 487.500],
    ["TopMetal1", 137.080, 637.500],
    ["TopMetal1", 137.080, 787.500],
    ["TopMetal1", 137.080, 937.500],
    ["TopMetal1", 137.080, 1087.500],
    ["TopMetal1", 61.480, 37.500],
    ["TopMetal1", 61.480, 187.500],
    ["TopMetal1", 61.480, 337.500],
    ["TopMetal1", 61.480, 487.500],
    ["TopMetal1", 61.480, 637.500],
    ["TopMetal1", 61.480, 787.500],
    ["TopMetal1", 61.480, 937.500],
    ["TopMetal1", 61.480, 1087.500],
]
sources.VSS = [
    ["TopMetal1", 1762.480, 112.500],
    ["TopMetal1", 1762.480, 262.500],
    ["TopMetal1", 1762.480, 412.500],
    ["TopMetal1", 1762.480, 562.500],
    ["TopMetal1", 1762.480, 712.500],
    ["TopMetal1", 1762.480, 862.500],
    ["TopMetal1", 1762.480, 1012.500],
    ["TopMetal1", 1686.880, 112.500],
    ["TopMetal1", 1686.880, 262.500],
    ["TopMetal1", 1686.880, 412.500],
    ["TopMetal1", 1686.880, 562.500],
    ["TopMetal1", 1686.880, 712.500],
    ["TopMetal1", 1686.880, 862.500],
    ["TopMetal1", 1686.880, 1012.500],
    ["TopMetal1", 1611.280, 112.500],
    ["TopMetal1", 1611.280, 262.500],
    ["TopMetal1", 1611.280, 412.500],
    ["TopMetal1", 1611.280, 562.500],
    ["TopMetal1", 1611.280, 712.500],
    ["TopMetal1", 1611.280, 862.500],
    ["TopMetal1", 1611.280, 1012.500],
    ["TopMetal1", 1535.680, 112.500],
    ["TopMetal1", 1535.680, 262.500],
    ["TopMetal1", 1535.680, 412.500],
    ["TopMetal1", 1535.680, 562.500],
    ["TopMetal1", 1535.680, 712.500],
    ["TopMetal1", 1535.680, 862.500],
    ["TopMetal1", 1535.680, 1012.500],
    ["TopMetal1", 1460.080, 112.500],
    ["TopMetal1", 1460.080, 262.500],
    ["TopMetal1", 1460.080, 412.500],
    ["TopMetal1", 1460.080, 562.500],
    ["TopMetal1", 1460.080, 712.500],
    ["TopMetal1", 1460.080, 862.500],
    ["TopMetal1", 1460.080, 1012.500],
    ["TopMetal1", 1384.480, 112.500],
    ["TopMetal1", 1384.480, 262.500],
    ["TopMetal1", 1384.480, 412.500],
    ["TopMetal1", 1384.480, 562.500],
    ["TopMetal1", 1384.480, 712.500],
    ["TopMetal1", 1384.480, 862.500],
    ["TopMetal1", 1384.480, 1012.500],
    ["TopMetal1", 1308.880, 112.500],
    ["TopMetal1", 1308.880, 262.500],
    ["TopMetal1", 1308.880, 412.500],
    ["TopMetal1", 1308.880, 562.500],
    ["TopMetal1", 1308.880, 712.500],
    ["TopMetal1", 1308.880, 862.500],
    ["TopMetal1", 1308.880, 1012.500],
    ["TopMetal1", 1233.280, 112.500],
    ["TopMetal1", 1233.280, 262.500],
    ["TopMetal1", 1233.280, 412.500],
    ["TopMetal1", 1233.280, 562.500],
    ["TopMetal1", 1233.280, 712.500],
    ["TopMetal1", 1233.280, 862.500],
    ["TopMetal1", 1233.280, 1012.500],
    ["TopMetal1", 1157.680, 112.500],
    ["TopMetal1", 1157.680, 262.500],
    ["TopMetal1", 1157.680, 412.500],
    ["TopMetal1", 1157.680, 562.500],
    ["TopMetal1", 1157.680, 712.500],
    ["TopMetal1", 1157.680, 862.500],
    ["TopMetal1", 1157.680, 1012.500],
    ["TopMetal1", 1082.080, 112.500],
    ["TopMetal1", 1082.080, 262.500],
    ["TopMetal1", 1082.080, 412.500],
    ["TopMetal1", 1082.080, 562.500],
    ["TopMetal1", 1082.080, 712.500],
    ["TopMetal1", 1082.080, 862.500],
    ["TopMetal1", 1082.080, 1012.500],
    ["TopMetal1", 1006.480, 112.500],
    ["TopMetal1", 1006.480, 262.500],
    ["TopMetal1", 1006.480, 412.500],
    ["TopMetal1", 1006.480, 562.500],
    ["TopMetal1", 1006.480, 712.500],
    ["TopMetal1", 1006.480, 862.500],
    ["TopMetal1", 1006.480, 1012.500],
    ["TopMetal1", 930.880, 112.500],
    ["TopMetal1", 930.880, 262.500],
    ["TopMetal1", 930.880, 412.500],
    ["TopMetal1", 930.880, 562.500],
    ["TopMetal1", 930.880, 712.500],
    ["TopMetal1", 930.880, 862.500],
    ["TopMetal1", 930.880, 1012.500],
    ["TopMetal1", 855.280, 112.500],
    ["TopMetal1", 855.280, 262.500],
    ["TopMetal1", 855.280, 412.500],
    ["TopMetal1", 855.280, 562.500],
    ["TopMetal1", 855.280, 712.500],
    ["TopMetal1", 855.280, 862.500],
    ["TopMetal1", 855.280, 1012.500],
    ["TopMetal1", 779.680, 112.500],
    ["TopMetal1", 779.680, 262.500],
    ["TopMetal1", 779.680, 412.500],
    ["TopMetal1", 779.680, 562.500],
    ["TopMetal1", 779.680, 712.500],
    ["TopMetal1", 779.680, 862.500],
    ["TopMetal1", 779.680, 1012.500],
    ["TopMetal1", 704.080, 112.500],
    ["TopMetal1", 704.080, 262.500],
    ["TopMetal1", 704.080, 412.500],
    ["TopMetal1", 704.080, 562.500],
    ["TopMetal1", 704.080, 712.500],
    ["TopMetal1", 704.080, 862.500],
    ["TopMetal1", 704.080, 1012.500],
    ["TopMetal1", 628.480, 112.500],
    ["TopMetal1", 628.480, 262.500],
    ["TopMetal1", 628.480, 412.500],
    ["TopMetal1", 628.480, 562.500],
    ["TopMetal1", 628.480, 712.500],
    ["TopMetal1", 628.480, 862.500],
    ["TopMetal1", 628.480, 1012.500],
    ["TopMetal1", 552.880, 112.500],
    ["TopMetal1", 552.880, 262.500],
    ["TopMetal1", 552.880, 412.500],
    ["TopMetal1", 552.880, 562.500],
    ["TopMetal1", 552.880, 712.500],
    ["TopMetal1", 552.880, 862.500],
    ["TopMetal1", 552.880, 1012.500],
    ["TopMetal1", 477.280, 112.500],
    ["TopMetal1", 477.280, 262.500],
    ["TopMetal1", 477.280, 412.500],
    ["TopMetal1", 477.280, 562.500],
    ["TopMetal1", 477.280, 712.500],
    ["TopMetal1", 477.280, 862.500],
    ["TopMetal1", 477.280, 1012.500],
    ["TopMetal1", 401.680, 112.500],
    ["TopMetal1", 401.680, 262.500],
    ["TopMetal1", 401.680, 412.500],
    ["TopMetal1", 401.680, 562.500],
    ["TopMetal1", 401.680, 712.500],
    ["TopMetal1", 401.680, 862.500],
    ["TopMetal1", 401.680, 1012.500],
    ["TopMetal1", 326.080, 112.500],
    ["TopMetal1", 326.080, 262.500],
    ["TopMetal1", 326.080, 412.500],
    ["TopMetal1", 326.080, 562.500],
    ["TopMetal1", 326.080, 712.500],
    ["TopMetal1", 326.080, 862.500],
    ["TopMetal1", 326.080, 1012.500],
    ["TopMetal1", 250.480, 112.500],
    ["TopMetal1", 250.480, 262.500],
    ["TopMetal1", 250.480, 412.500],
    ["TopMetal1", 250.480, 562.500],
    ["TopMetal1", 250.480, 712.500],
    ["TopMetal1", 250.480, 862.500],
    ["TopMetal1", 250.480, 1012.500],
    ["TopMetal1", 174.880, 112.500],
    ["TopMetal1", 174.880, 262.500],
    ["TopMetal1", 174.880, 412.500],
    ["TopMetal1", 174.880, 562.500],
    ["TopMetal1", 174.880, 712.500],
    ["TopMetal1", 174.880, 862.500],
    ["TopMetal1", 174.880, 1012.500],
    ["TopMetal1", 99.280, 112.500],
    ["TopMetal1", 99.280, 262.500],
    ["TopMetal1", 99.280, 412.500],
    ["TopMetal1", 99.280, 562.500],
    ["TopMetal1", 99.280, 712.500],
    ["TopMetal1", 99.280, 862.500],
    ["TopMetal1", 99.280, 1012.500],
    ["TopMetal1", 23.680, 112.500],
    ["TopMetal1", 23.680, 262.500],
    ["TopMetal1", 23.680, 412.500],
    ["TopMetal1", 23.680, 562.500],
    ["TopMetal1", 23.680, 712.500],
    ["TopMetal1", 23.680, 862.500],
    ["TopMetal1", 23.680, 1012.500],
]
# END OF FEED POINTS
