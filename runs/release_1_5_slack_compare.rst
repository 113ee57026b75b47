Endpoint slacks of 6_final, flow against sign-off
=================================================

The flow timed 6_final in the func mode on the SPEF that sign-off extracted at each corner. Every endpoint below is one of sign-off's worst 100 of its check type, and its flow slack is the pin's worst. A difference is the flow's slack minus sign-off's.

=====  ===============  =========  ========  ================  =============  ================
check  sign-off corner  endpoints  compared  largest abs (ns)  mean abs (ns)  mean signed (ns)
=====  ===============  =========  ========  ================  =============  ================
setup  slow_1p08V_125C        100       100            0.0569         0.0019           -0.0019
hold   fast_1p32V_m40C        100       100            0.0004         0.0002           +0.0001
=====  ===============  =========  ========  ================  =============  ================

Worst 100 setup endpoints at slow_1p08V_125C
--------------------------------------------

Sign-off slacks are taken from ``build/signoff/balvi_vtx/timing/func/slow_1p08V_125C/sta.tsv``, flow slacks from ``build/balvi_vtx/reports/6_final.slack_setup.tsv``.

====  =============================================================================  =============  =========  ===============
rank  endpoint                                                                       sign-off (ns)  flow (ns)  difference (ns)
====  =============================================================================  =============  =========  ===============
   1  ``g_lane[0].u_lane.u_x_product.low_product[32]$_DFF_P_/D``                            0.4148     0.4142          -0.0006
   2  ``g_lane[0].u_lane.u_x_product.low_product[34]$_DFF_P_/D``                            0.4149     0.4143          -0.0006
   3  ``g_lane[0].u_lane.u_x_product.low_product[33]$_DFF_P_/D``                            0.4150     0.4144          -0.0006
   4  ``g_lane[0].u_lane.u_mp_ms_product.high_product[23]$_DFF_P_/D``                       0.4184     0.4178          -0.0006
   5  ``u_evbuf.g_macro[3].u_sram.rd_data[31]$_DFF_P_/D``                                   0.4364     0.4363          -0.0001
   6  ``g_lane[1].u_lane.u_key_divider.g_stage[0].g_pass.remainder[4]$_DFF_P_/D``           0.4376     0.4365          -0.0011
   7  ``u_evbuf.g_macro[2].u_sram.rd_data[29]$_DFF_P_/D``                                   0.4377     0.4375          -0.0002
   8  ``u_evbuf.g_macro[3].u_sram.rd_data[28]$_DFF_P_/D``                                   0.4387     0.4386          -0.0001
   9  ``g_lane[1].u_lane.u_key_divider.g_stage[0].g_pass.remainder[5]$_DFF_P_/D``           0.4408     0.4397          -0.0011
  10  ``u_evbuf.g_macro[3].u_sram.rd_data[30]$_DFF_P_/D``                                   0.4413     0.4412          -0.0001
  11  ``u_evbuf.g_macro[3].u_sram.rd_data[29]$_DFF_P_/D``                                   0.4418     0.4417          -0.0001
  12  ``u_evbuf.g_macro[2].u_sram.rd_data[30]$_DFF_P_/D``                                   0.4424     0.4423          -0.0001
  13  ``u_evbuf.g_macro[3].u_sram.rd_data[27]$_DFF_P_/D``                                   0.4428     0.4427          -0.0001
  14  ``u_evbuf.g_macro[2].u_sram.rd_data[26]$_DFF_P_/D``                                   0.4457     0.4456          -0.0001
  15  ``u_evbuf.g_macro[2].u_sram.rd_data[27]$_DFF_P_/D``                                   0.4483     0.4482          -0.0001
  16  ``u_evbuf.g_macro[2].u_sram.rd_data[31]$_DFF_P_/D``                                   0.4493     0.4492          -0.0001
  17  ``g_lane[1].u_lane.u_key_divider.g_stage[0].g_pass.remainder[18]$_DFF_P_/D``          0.4572     0.4561          -0.0011
  18  ``u_evbuf.g_macro[2].u_sram.rd_data[28]$_DFF_P_/D``                                   0.4625     0.4625          -0.0001
  19  ``u_evbuf.g_macro[3].u_sram.rd_data[19]$_DFF_P_/D``                                   0.4627     0.4626          -0.0000
  20  ``g_lane[3].u_lane.u_mass_product.low_product[27]$_DFF_P_/D``                         0.4647     0.4640          -0.0007
  21  ``u_evbuf.g_macro[1].u_sram.rd_data[15]$_DFF_P_/D``                                   0.4682     0.4680          -0.0002
  22  ``u_evbuf.g_macro[3].u_sram.rd_data[18]$_DFF_P_/D``                                   0.4682     0.4681          -0.0001
  23  ``u_evbuf.g_macro[1].u_sram.rd_data[14]$_DFF_P_/D``                                   0.4687     0.4685          -0.0002
  24  ``u_evbuf.g_macro[1].u_sram.rd_data[13]$_DFF_P_/D``                                   0.4696     0.4694          -0.0002
  25  ``u_evbuf.g_macro[3].u_sram.rd_data[21]$_DFF_P_/D``                                   0.4718     0.4719          +0.0000
  26  ``u_evbuf.g_macro[3].u_sram.rd_data[20]$_DFF_P_/D``                                   0.4725     0.4726          +0.0000
  27  ``g_lane[2].u_lane.u_x_product.high_product[25]$_DFF_P_/D``                           0.4737     0.4730          -0.0007
  28  ``u_evbuf.g_macro[1].u_sram.rd_data[11]$_DFF_P_/D``                                   0.4762     0.4760          -0.0001
  29  ``u_evbuf.g_macro[1].u_sram.rd_data[12]$_DFF_P_/D``                                   0.4769     0.4767          -0.0001
  30  ``g_lane[3].u_lane.u_qb_cos_product.low_product[20]$_DFF_P_/D``                       0.4802     0.4793          -0.0010
  31  ``u_evbuf.g_macro[3].u_sram.rd_data[23]$_DFF_P_/D``                                   0.4858     0.4858          -0.0000
  32  ``u_evbuf.g_macro[2].u_sram.rd_data[4]$_DFF_P_/D``                                    0.4869     0.4867          -0.0002
  33  ``u_evbuf.g_macro[3].u_sram.rd_data[22]$_DFF_P_/D``                                   0.4871     0.4871          -0.0000
  34  ``u_evbuf.g_macro[2].u_sram.rd_data[7]$_DFF_P_/D``                                    0.4875     0.4873          -0.0002
  35  ``u_evbuf.g_macro[3].u_sram.rd_data[26]$_DFF_P_/D``                                   0.4879     0.4879          -0.0001
  36  ``u_evbuf.g_macro[3].u_sram.rd_data[24]$_DFF_P_/D``                                   0.4879     0.4879          -0.0000
  37  ``u_evbuf.g_macro[2].u_sram.rd_data[10]$_DFF_P_/D``                                   0.4883     0.4881          -0.0003
  38  ``g_lane[0].u_lane.u_key_divider.g_stage[5].g_pass.remainder[6]$_DFF_P_/D``           0.4892     0.4889          -0.0003
  39  ``u_evbuf.g_macro[3].u_sram.rd_data[25]$_DFF_P_/D``                                   0.4909     0.4909          -0.0000
  40  ``u_evbuf.g_macro[1].u_sram.rd_data[0]$_DFF_P_/D``                                    0.4910     0.4909          -0.0001
  41  ``u_evbuf.g_macro[1].u_sram.rd_data[2]$_DFF_P_/D``                                    0.4915     0.4913          -0.0002
  42  ``u_evbuf.g_macro[1].u_sram.rd_data[1]$_DFF_P_/D``                                    0.4925     0.4923          -0.0002
  43  ``u_evbuf.g_macro[2].u_sram.rd_data[6]$_DFF_P_/D``                                    0.4928     0.4925          -0.0002
  44  ``u_evbuf.g_macro[2].u_sram.rd_data[8]$_DFF_P_/D``                                    0.4929     0.4928          -0.0001
  45  ``u_evbuf.g_macro[1].u_sram.rd_data[3]$_DFF_P_/D``                                    0.4939     0.4937          -0.0002
  46  ``u_evbuf.g_macro[1].u_sram.rd_data[4]$_DFF_P_/D``                                    0.4942     0.4941          -0.0002
  47  ``g_lane[2].u_lane.s4_c[1]$_DFF_P_/D``                                                0.4961     0.4956          -0.0006
  48  ``u_evbuf.g_macro[2].u_sram.rd_data[9]$_DFF_P_/D``                                    0.4965     0.4963          -0.0002
  49  ``u_evbuf.g_macro[1].u_sram.rd_data[9]$_DFF_P_/D``                                    0.4974     0.4973          -0.0001
  50  ``u_evbuf.g_macro[1].u_sram.rd_data[10]$_DFF_P_/D``                                   0.4980     0.4979          -0.0001
  51  ``u_evbuf.g_macro[2].u_sram.rd_data[5]$_DFF_P_/D``                                    0.4981     0.4980          -0.0002
  52  ``u_evbuf.g_macro[1].u_sram.rd_data[8]$_DFF_P_/D``                                    0.4989     0.4988          -0.0001
  53  ``g_lane[3].u_lane.u_x_px_product.low_product[23]$_DFF_P_/D``                         0.4996     0.4992          -0.0004
  54  ``g_lane[3].u_lane.u_x_px_product.low_product[22]$_DFF_P_/D``                         0.4997     0.4992          -0.0004
  55  ``g_lane[3].u_lane.u_mass_product.high_product[34]$_DFF_P_/D``                        0.5001     0.4983          -0.0018
  56  ``u_evbuf.g_macro[1].u_sram.rd_data[5]$_DFF_P_/D``                                    0.5010     0.5009          -0.0001
  57  ``u_evbuf.g_macro[1].u_sram.rd_data[7]$_DFF_P_/D``                                    0.5010     0.5009          -0.0001
  58  ``u_evbuf.g_macro[1].u_sram.rd_data[6]$_DFF_P_/D``                                    0.5034     0.5033          -0.0001
  59  ``u_evbuf.g_macro[2].u_sram.rd_data[11]$_DFF_P_/D``                                   0.5038     0.5036          -0.0002
  60  ``g_lane[1].u_lane.u_mass_product.high_product[33]$_DFF_P_/D``                        0.5044     0.5034          -0.0010
  61  ``g_lane[0].u_lane.s9_dot[30]$_DFF_P_/D``                                             0.5050     0.5048          -0.0002
  62  ``g_lane[3].u_lane.u_x_px_product.low_product[24]$_DFF_P_/D``                         0.5060     0.5054          -0.0006
  63  ``g_lane[0].u_lane.u_key_divider.g_stage[11].g_pass.remainder[23]$_DFF_P_/D``         0.5065     0.5064          -0.0001
  64  ``g_lane[1].u_lane.u_key_divider.g_stage[3].g_pass.remainder[25]$_DFF_P_/D``          0.5079     0.5073          -0.0007
  65  ``g_lane[1].u_lane.u_qb_cos_product.low_product[22]$_DFF_P_/D``                       0.5082     0.5078          -0.0004
  66  ``g_lane[1].u_lane.u_qb_cos_product.low_product[23]$_DFF_P_/D``                       0.5083     0.5079          -0.0004
  67  ``g_lane[1].u_lane.u_qb_cos_product.low_product[21]$_DFF_P_/D``                       0.5083     0.5079          -0.0004
  68  ``g_lane[1].u_lane.u_mass_product.high_product[34]$_DFF_P_/D``                        0.5094     0.5086          -0.0008
  69  ``g_lane[0].u_lane.u_x_product.high_product[27]$_DFF_P_/D``                           0.5102     0.5096          -0.0006
  70  ``g_lane[0].u_lane.u_x_product.low_product[31]$_DFF_P_/D``                            0.5111     0.5108          -0.0004
  71  ``g_lane[3].u_lane.u_d0p_cos_product.high_product[17]$_DFF_P_/D``                     0.5115     0.5110          -0.0005
  72  ``g_lane[2].u_lane.u_d0p_cos_product.high_product[19]$_DFF_P_/D``                     0.5123     0.5117          -0.0006
  73  ``g_lane[1].u_lane.u_key_divider.g_stage[3].g_pass.remainder[29]$_DFF_P_/D``          0.5139     0.5131          -0.0008
  74  ``g_lane[1].u_lane.u_ma_square.low_product[22]$_DFF_P_/D``                            0.5155     0.5145          -0.0010
  75  ``g_lane[1].u_lane.u_key_divider.g_stage[1].g_pass.remainder[25]$_DFF_P_/D``          0.5172     0.5165          -0.0008
  76  ``g_lane[2].u_lane.u_mass_product.high_product[23]$_DFF_P_/D``                        0.5196     0.5195          -0.0001
  77  ``g_lane[0].u_lane.u_key_divider.g_stage[5].g_pass.remainder[4]$_DFF_P_/D``           0.5200     0.5197          -0.0003
  78  ``u_evbuf.g_macro[2].u_sram.rd_data[0]$_DFF_P_/D``                                    0.5210     0.5210          -0.0000
  79  ``g_lane[3].u_lane.u_qb_cos_product.low_product[22]$_DFF_P_/D``                       0.5231     0.5222          -0.0010
  80  ``g_lane[3].u_lane.u_qb_cos_product.low_product[23]$_DFF_P_/D``                       0.5231     0.5222          -0.0010
  81  ``g_lane[0].u_lane.u_key_divider.g_stage[11].g_pass.remainder[30]$_DFF_P_/D``         0.5245     0.5243          -0.0002
  82  ``g_lane[3].u_lane.u_qb_sin_product.high_product[20]$_DFF_P_/D``                      0.5255     0.5250          -0.0006
  83  ``g_lane[3].u_lane.u_qb_cos_product.low_product[21]$_DFF_P_/D``                       0.5262     0.5252          -0.0010
  84  ``u_evbuf.g_macro[2].u_sram.rd_data[2]$_DFF_P_/D``                                    0.5281     0.5282          +0.0001
  85  ``g_lane[1].u_lane.u_key_divider.g_stage[1].g_pass.remainder[29]$_DFF_P_/D``          0.5286     0.5278          -0.0008
  86  ``g_lane[0].u_lane.s3_s2[23]$_DFF_P_/D``                                              0.5289     0.4897          -0.0392
  87  ``g_lane[0].u_lane.u_x_product.low_product[25]$_DFF_P_/D``                            0.5292     0.5286          -0.0005
  88  ``g_lane[0].u_lane.u_key_divider.g_stage[5].g_pass.remainder[5]$_DFF_P_/D``           0.5295     0.5292          -0.0003
  89  ``u_evbuf.g_macro[2].u_sram.rd_data[1]$_DFF_P_/D``                                    0.5296     0.5296          +0.0001
  90  ``g_lane[1].u_lane.u_mass_product.high_product[31]$_DFF_P_/D``                        0.5296     0.5285          -0.0011
  91  ``g_lane[0].u_lane.s9_dot[31]$_DFF_P_/D``                                             0.5298     0.5298          -0.0001
  92  ``g_lane[3].u_lane.u_d0p_cos_product.high_product[23]$_DFF_P_/D``                     0.5300     0.5295          -0.0005
  93  ``u_evbuf.g_macro[2].u_sram.rd_data[3]$_DFF_P_/D``                                    0.5304     0.5305          +0.0001
  94  ``g_lane[3].u_lane.u_key_divider.g_stage[6].g_pass.remainder[29]$_DFF_P_/D``          0.5324     0.5324          +0.0000
  95  ``u_merge.event_count[31]$_DFFE_PN0P_/D``                                             0.5330     0.4761          -0.0569
  96  ``u_evbuf.slot_free$_DFF_PN1_/D``                                                     0.5331     0.4766          -0.0565
  97  ``g_lane[0].u_lane.u_key_divider.g_stage[11].g_pass.remainder[19]$_DFF_P_/D``         0.5336     0.5335          -0.0001
  98  ``g_lane[1].u_lane.u_key_divider.g_stage[1].g_pass.remainder[1]$_DFF_P_/D``           0.5340     0.5331          -0.0010
  99  ``g_lane[0].u_lane.u_key_divider.g_stage[2].g_pass.remainder[4]$_DFF_P_/D``           0.5364     0.5358          -0.0006
 100  ``u_evbuf.g_macro[0].u_sram.rd_data[19]$_DFF_P_/D``                                   0.5382     0.5382          +0.0000
====  =============================================================================  =============  =========  ===============

Worst 100 hold endpoints at fast_1p32V_m40C
-------------------------------------------

Sign-off slacks are taken from ``build/signoff/balvi_vtx/timing/func/fast_1p32V_m40C/sta.tsv``, flow slacks from ``build/balvi_vtx/reports/6_final.slack_hold.tsv``.

====  ======================================================================================  =============  =========  ===============
rank  endpoint                                                                                sign-off (ns)  flow (ns)  difference (ns)
====  ======================================================================================  =============  =========  ===============
   1  ``u_evbuf.g_macro[1].u_sram.u_macro/A_DIN[5]``                                                 0.0550     0.0551          +0.0002
   2  ``u_evbuf.g_macro[1].u_sram.u_macro/A_DIN[29]``                                                0.0644     0.0645          +0.0001
   3  ``u_evbuf.g_macro[2].u_sram.u_macro/A_DIN[3]``                                                 0.0796     0.0797          +0.0001
   4  ``u_evbuf.g_macro[1].u_sram.u_macro/A_DIN[13]``                                                0.0847     0.0849          +0.0002
   5  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[16]``                                                0.0869     0.0870          +0.0001
   6  ``u_evbuf.g_macro[2].u_sram.u_macro/A_DIN[2]``                                                 0.0873     0.0873          +0.0000
   7  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[28]``                                                0.0875     0.0876          +0.0001
   8  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[27]``                                                0.0887     0.0889          +0.0002
   9  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[29]``                                                0.0891     0.0892          +0.0001
  10  ``g_lane[1].u_lane.u_trig_table.u_macro/A_DIN[46]``                                            0.0895     0.0896          +0.0001
  11  ``g_lane[0].u_lane.u_trig_table.u_macro/A_DIN[49]``                                            0.0914     0.0915          +0.0001
  12  ``u_evbuf.g_macro[3].u_sram.u_macro/A_DIN[21]``                                                0.0917     0.0920          +0.0002
  13  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[30]``                                                0.0919     0.0920          +0.0001
  14  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[17]``                                                0.0926     0.0927          +0.0001
  15  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[22]``                                                0.0945     0.0946          +0.0001
  16  ``u_evbuf.g_macro[3].u_sram.u_macro/A_DIN[3]``                                                 0.0946     0.0943          -0.0003
  17  ``u_evbuf.g_macro[3].u_sram.u_macro/A_DIN[1]``                                                 0.0958     0.0955          -0.0003
  18  ``g_lane[1].u_lane.u_trig_table.u_macro/A_DIN[14]``                                            0.0960     0.0961          +0.0001
  19  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[19]``                                                0.0975     0.0976          +0.0001
  20  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[11]``                                                0.0980     0.0982          +0.0002
  21  ``g_lane[2].u_lane.u_pp_root.g_stage[6].root_part[5]$_DFF_P_/SCD``                             0.0995     0.0994          -0.0001
  22  ``g_lane[2].u_lane.u_mass_to_list.g_stage[3].value[8]$_DFF_PN0_/SCD``                          0.0996     0.0998          +0.0002
  23  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[23]``                                                0.0998     0.1000          +0.0002
  24  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[24]``                                                0.0999     0.1000          +0.0001
  25  ``g_lane[0].u_lane.u_trig_table.u_macro/A_DIN[17]``                                            0.1000     0.1000          +0.0001
  26  ``g_lane[1].u_lane.u_key_divider.g_stage[3].g_pass.divisor[25]$_DFF_P_/SCD``                   0.1003     0.1006          +0.0003
  27  ``g_lane[1].u_lane.u_trig_table.u_macro/A_DIN[56]``                                            0.1003     0.1003          +0.0000
  28  ``u_evbuf.g_macro[2].u_sram.u_macro/A_DIN[16]``                                                0.1006     0.1008          +0.0002
  29  ``u_evbuf.g_macro[1].u_sram.u_macro/A_DIN[0]``                                                 0.1009     0.1010          +0.0000
  30  ``u_presel.u_reciprocal.quotient[6][3]$_DFF_P_/SCD``                                           0.1015     0.1015          +0.0000
  31  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[14]``                                                0.1016     0.1018          +0.0002
  32  ``g_lane[2].u_lane.u_sigma_to_key.g_stage[3].value[17]$_DFF_PN0_/SCD``                         0.1021     0.1025          +0.0004
  33  ``g_lane[2].u_lane.u_length_flags.g_stage[7].value[1]$_DFF_PN0_/SCD``                          0.1026     0.1028          +0.0002
  34  ``g_lane[0].u_lane.u_trig_table.u_macro/A_DIN[55]``                                            0.1028     0.1029          +0.0001
  35  ``g_lane[1].u_lane.u_key_divider.g_stage[3].g_pass.divisor[26]$_DFF_P_/SCD``                   0.1035     0.1038          +0.0003
  36  ``g_lane[1].u_lane.u_key_divider.g_stage[3].quotient_part[0]$_DFF_P_/SCD``                     0.1046     0.1049          +0.0003
  37  ``g_lane[1].u_lane.u_key_divider.g_stage[2].g_pass.remainder[23]$_DFF_P_/SCD``                 0.1051     0.1053          +0.0002
  38  ``g_lane[2].u_lane.u_sigma_to_key.g_stage[1].value[21]$_DFF_PN0_/D``                           0.1056     0.1057          +0.0001
  39  ``u_evbuf.g_macro[3].u_sram.u_macro/B_REN``                                                    0.1059     0.1058          -0.0000
  40  ``u_evbuf.g_macro[1].u_sram.u_macro/A_DIN[15]``                                                0.1061     0.1064          +0.0003
  41  ``g_lane[1].u_lane.u_length_to_list.g_stage[2].value[1]$_DFF_PN0_/SCD``                        0.1062     0.1065          +0.0003
  42  ``g_lane[0].u_lane.u_trig_table.u_macro/A_DIN[51]``                                            0.1062     0.1061          -0.0001
  43  ``g_lane[2].u_lane.u_sigma_to_key.g_stage[1].value[7]$_DFF_PN0_/D``                            0.1063     0.1066          +0.0003
  44  ``g_lane[2].u_lane.u_key_divider.g_stage[5].quotient_part[7]$_DFF_P_/D``                       0.1072     0.1074          +0.0001
  45  ``g_lane[1].u_lane.s0_track[50]$_DFF_P_/SCD``                                                  0.1073     0.1069          -0.0004
  46  ``g_lane[1].u_lane.u_cosh_table.u_macro/A_DIN[5]``                                             0.1081     0.1082          +0.0001
  47  ``g_lane[1].u_lane.u_key_divider.g_stage[2].g_pass.divisor[28]$_DFF_P_/SCD``                   0.1081     0.1086          +0.0004
  48  ``g_lane[1].u_lane.u_track_to_table.g_stage[0].value[12]$_DFF_PN0_/SCD``                       0.1082     0.1079          -0.0003
  49  ``g_lane[2].u_lane.s6_radicand[23]$_DFF_P_/SCD``                                               0.1089     0.1091          +0.0002
  50  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[25]``                                                0.1090     0.1092          +0.0002
  51  ``g_lane[0].u_lane.u_top_list.g_entry[0].value[40]$_DFF_P_/SCD``                               0.1092     0.1091          -0.0001
  52  ``g_lane[2].u_lane.u_sigma_to_key.g_stage[3].value[14]$_DFF_PN0_/SCD``                         0.1092     0.1097          +0.0004
  53  ``g_lane[2].u_lane.u_sigma_to_key.g_stage[5].value[18]$_DFF_PN0_/SCD``                         0.1092     0.1092          -0.0000
  54  ``g_lane[2].u_lane.u_key_divider.g_stage[5].quotient_part[4]$_DFF_P_/D``                       0.1093     0.1095          +0.0001
  55  ``g_lane[1].u_lane.u_trig_table.u_macro/A_DIN[42]``                                            0.1094     0.1093          -0.0001
  56  ``g_lane[1].u_lane.s0_track[48]$_DFF_P_/D``                                                    0.1096     0.1092          -0.0004
  57  ``g_lane[1].u_lane.u_mass_to_list.g_stage[1].value[4]$_DFF_PN0_/SCD``                          0.1096     0.1099          +0.0003
  58  ``g_lane[2].u_lane.u_top_list.g_entry[0].snap_value[50]$_DFF_P_/SCD``                          0.1101     0.1103          +0.0002
  59  ``g_lane[2].u_lane.u_key_divider.g_stage[5].quotient_part[5]$_DFF_P_/SCD``                     0.1105     0.1107          +0.0001
  60  ``g_lane[1].u_lane.u_key_divider.g_stage[3].g_pass.remainder[24]$_DFF_P_/SCD``                 0.1107     0.1107          +0.0000
  61  ``g_lane[3].u_lane.u_a_normalize.mantissa[5]$_DFF_P_/SCD``                                     0.1107     0.1105          -0.0003
  62  ``g_lane[2].u_lane.u_mass_to_list.g_stage[4].value[0]$_DFF_PN0_/SCD``                          0.1107     0.1108          +0.0000
  63  ``g_lane[1].u_lane.u_key_divider.g_stage[2].g_pass.divisor[10]$_DFF_P_/SCD``                   0.1108     0.1109          +0.0002
  64  ``u_evbuf.g_macro[2].u_sram.u_macro/A_DIN[4]``                                                 0.1108     0.1110          +0.0002
  65  ``g_lane[0].u_lane.u_top_list.g_entry[1].value[22]$_DFF_P_/SCD``                               0.1109     0.1109          +0.0000
  66  ``g_lane[1].u_lane.u_track_to_table.g_stage[0].value[3]$_DFF_PN0_/SCD``                        0.1109     0.1107          -0.0003
  67  ``g_lane[3].u_lane.u_length_divider.g_stage[1].g_input.g_keep.numerator[1]$_DFF_P_/D``         0.1109     0.1111          +0.0002
  68  ``g_lane[1].u_lane.u_momentum_to_key.g_stage[1].value[13]$_DFF_PN0_/SCD``                      0.1110     0.1112          +0.0002
  69  ``g_lane[2].u_lane.u_sigma_to_key.g_stage[3].value[16]$_DFF_PN0_/SCD``                         0.1110     0.1114          +0.0004
  70  ``g_lane[0].u_lane.u_shift_to_scale.g_stage[6].value[3]$_DFF_PN0_/SCD``                        0.1112     0.1111          -0.0001
  71  ``g_lane[0].u_lane.u_trig_table.u_macro/A_DIN[48]``                                            0.1114     0.1114          +0.0000
  72  ``g_lane[1].u_lane.u_key_divider.g_stage[3].g_pass.remainder[26]$_DFF_P_/SCD``                 0.1115     0.1118          +0.0003
  73  ``g_lane[3].u_lane.u_length_divider.g_stage[1].g_input.g_keep.numerator[0]$_DFF_P_/D``         0.1115     0.1117          +0.0002
  74  ``g_lane[1].u_lane.u_length_to_list.g_stage[1].value[12]$_DFF_PN0_/SCD``                       0.1116     0.1117          +0.0001
  75  ``g_lane[2].u_lane.u_mass_to_list.g_stage[13].value[5]$_DFF_PN0_/D``                           0.1116     0.1118          +0.0001
  76  ``g_lane[2].u_lane.s29_key[4]$_DFF_P_/D``                                                      0.1117     0.1118          +0.0001
  77  ``g_lane[2].u_lane.u_sigma_to_key.g_stage[1].value[4]$_DFF_PN0_/SCD``                          0.1117     0.1120          +0.0002
  78  ``u_evbuf.g_macro[3].u_sram.u_macro/A_DIN[11]``                                                0.1118     0.1118          +0.0000
  79  ``g_lane[2].u_lane.u_mass_to_list.g_stage[3].value[9]$_DFF_PN0_/SCD``                          0.1118     0.1118          -0.0001
  80  ``g_lane[3].u_lane.u_length_divider.g_stage[1].g_input.g_keep.numerator[3]$_DFF_P_/D``         0.1121     0.1123          +0.0002
  81  ``u_evbuf.g_macro[0].u_sram.u_macro/A_DIN[13]``                                                0.1122     0.1125          +0.0002
  82  ``g_lane[2].u_lane.s0_track[28]$_DFF_P_/SCD``                                                  0.1122     0.1122          -0.0000
  83  ``u_evbuf.g_macro[3].u_sram.u_macro/A_ADDR[0]``                                                0.1127     0.1129          +0.0002
  84  ``g_lane[2].u_lane.u_mass_to_list.g_stage[13].value[6]$_DFF_PN0_/D``                           0.1127     0.1128          +0.0001
  85  ``g_lane[1].u_lane.parked_track[21]$_DFF_P_/SCD``                                              0.1128     0.1124          -0.0004
  86  ``g_lane[2].u_lane.s0_track[79]$_DFF_P_/SCD``                                                  0.1129     0.1130          +0.0001
  87  ``g_lane[2].u_lane.u_length_to_list.g_stage[2].value[5]$_DFF_PN0_/D``                          0.1129     0.1131          +0.0001
  88  ``g_lane[2].u_lane.u_key_divider.g_stage[5].quotient_part[6]$_DFF_P_/D``                       0.1130     0.1132          +0.0001
  89  ``g_lane[2].u_lane.u_mass_to_list.g_stage[15].value[9]$_DFF_PN0_/D``                           0.1131     0.1132          +0.0001
  90  ``u_evbuf.complete[4]$_DFFE_PN0P_/SCD``                                                        0.1132     0.1133          +0.0001
  91  ``g_lane[1].u_lane.u_y_py_product.low_product[5]$_DFF_P_/SCD``                                 0.1133     0.1132          -0.0001
  92  ``g_lane[3].u_lane.u_momentum_to_key.g_stage[0].value[19]$_DFF_PN0_/SCD``                      0.1134     0.1132          -0.0002
  93  ``g_lane[2].u_lane.u_sigma_to_key.g_stage[1].value[5]$_DFF_PN0_/D``                            0.1135     0.1138          +0.0002
  94  ``g_lane[2].u_lane.u_key_divider.g_stage[5].quotient_part[4]$_DFF_P_/SCD``                     0.1136     0.1134          -0.0002
  95  ``g_lane[3].u_lane.u_length_divider.g_stage[1].g_input.g_keep.numerator[2]$_DFF_P_/D``         0.1136     0.1138          +0.0002
  96  ``g_lane[3].u_lane.u_top_list.g_entry[5].value[54]$_DFF_P_/SCD``                               0.1137     0.1138          +0.0001
  97  ``g_lane[2].u_lane.u_length_divider.g_stage[0].quotient_part[1]$_DFF_P_/SCD``                  0.1137     0.1137          -0.0001
  98  ``g_lane[2].u_lane.s0_track[13]$_DFF_P_/SCD``                                                  0.1138     0.1138          +0.0000
  99  ``g_lane[0].u_lane.u_momentum_to_dot.g_stage[1].value[16]$_DFF_PN0_/SCD``                      0.1139     0.1139          -0.0000
 100  ``g_lane[2].u_lane.s27_mag[13]$_DFF_P_/SCD``                                                   0.1141     0.1144          +0.0003
====  ======================================================================================  =============  =========  ===============

Result
------

PASS, every endpoint has a flow slack.
