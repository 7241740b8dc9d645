module ddc_tuner(clk);
  input clk;
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_0  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_1  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_2  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_3  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_4  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_5  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_6  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_7  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_8  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_9  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_10  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_11  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_12  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_13  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_14  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_15  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_16  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_17  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_18  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_19  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_20  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_21  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_22  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_23  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_24  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_25  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_26  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_27  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_28  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_29  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_30  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_31  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_32  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_33  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_34  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_35  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_36  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_37  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_38  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_39  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_40  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_41  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_42  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_43  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_44  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_45  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_46  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_47  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_48  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_49  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_50  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_51  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_52  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_53  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_54  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_55  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_56  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_57  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_58  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_59  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_60  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_61  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_62  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_63  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_64  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_65  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_66  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_67  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_68  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_69  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_70  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_71  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_72  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_73  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_74  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_75  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_76  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_77  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_78  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_79  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_80  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_81  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_82  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_83  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_84  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_85  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_86  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_87  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_88  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_89  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_90  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_91  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_92  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_93  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_94  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_95  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_96  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_97  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_98  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_99  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_100  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_101  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_102  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_103  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_104  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_105  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_106  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_107  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_108  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_109  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_110  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_111  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_112  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_113  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_114  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_115  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_116  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_117  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_118  (
  );
  sg13g2_dfrbpq_1 \u_fir.tap_q_reg_119  (
  );
  sg13g2_nand2_1 \_100_  (
  );
  sg13g2_nand2_1 \_101_  (
  );
  sg13g2_nand2_1 \_102_  (
  );
  sg13g2_nand2_1 \_103_  (
  );
  sg13g2_nand2_1 \_104_  (
  );
  sg13g2_nand2_1 \_105_  (
  );
  sg13g2_nand2_1 \_106_  (
  );
  sg13g2_nand2_1 \_107_  (
  );
  sg13g2_nand2_1 \_108_  (
  );
  sg13g2_nand2_1 \_109_  (
  );
  sg13g2_nand2_1 \_110_  (
  );
  sg13g2_nand2_1 \_111_  (
  );
  sg13g2_nand2_1 \_112_  (
  );
  sg13g2_nand2_1 \_113_  (
  );
  sg13g2_nand2_1 \_114_  (
  );
  sg13g2_nand2_1 \_115_  (
  );
  sg13g2_nand2_1 \_116_  (
  );
  sg13g2_nand2_1 \_117_  (
  );
  sg13g2_nand2_1 \_118_  (
  );
  sg13g2_nand2_1 \_119_  (
  );
  sg13g2_nand2_1 \_120_  (
  );
  sg13g2_nand2_1 \_121_  (
  );
  sg13g2_nand2_1 \_122_  (
  );
  sg13g2_nand2_1 \_123_  (
  );
  sg13g2_nand2_1 \_124_  (
  );
  sg13g2_nand2_1 \_125_  (
  );
  sg13g2_nand2_1 \_126_  (
  );
  sg13g2_nand2_1 \_127_  (
  );
  sg13g2_nand2_1 \_128_  (
  );
  sg13g2_nand2_1 \_129_  (
  );
  sg13g2_nand2_1 \_130_  (
  );
  sg13g2_nand2_1 \_131_  (
  );
  sg13g2_nand2_1 \_132_  (
  );
  sg13g2_nand2_1 \_133_  (
  );
  sg13g2_nand2_1 \_134_  (
  );
  sg13g2_nand2_1 \_135_  (
  );
  sg13g2_nand2_1 \_136_  (
  );
  sg13g2_nand2_1 \_137_  (
  );
  sg13g2_nand2_1 \_138_  (
  );
  sg13g2_nand2_1 \_139_  (
  );
  sg13g2_nand2_1 \_140_  (
  );
  sg13g2_nand2_1 \_141_  (
  );
  sg13g2_nand2_1 \_142_  (
  );
  sg13g2_nand2_1 \_143_  (
  );
  sg13g2_nand2_1 \_144_  (
  );
  sg13g2_nand2_1 \_145_  (
  );
  sg13g2_nand2_1 \_146_  (
  );
  sg13g2_nand2_1 \_147_  (
  );
  sg13g2_nand2_1 \_148_  (
  );
  sg13g2_nand2_1 \_149_  (
  );
  sg13g2_nand2_1 \_150_  (
  );
  sg13g2_nand2_1 \_151_  (
  );
  sg13g2_nand2_1 \_152_  (
  );
  sg13g2_nand2_1 \_153_  (
  );
  sg13g2_nand2_1 \_154_  (
  );
  sg13g2_nand2_1 \_155_  (
  );
  sg13g2_nand2_1 \_156_  (
  );
  sg13g2_nand2_1 \_157_  (
  );
  sg13g2_nand2_1 \_158_  (
  );
  sg13g2_nand2_1 \_159_  (
  );
  sg13g2_nand2_1 \_160_  (
  );
  sg13g2_nand2_1 \_161_  (
  );
  sg13g2_nand2_1 \_162_  (
  );
  sg13g2_nand2_1 \_163_  (
  );
  sg13g2_nand2_1 \_164_  (
  );
  sg13g2_nand2_1 \_165_  (
  );
  sg13g2_nand2_1 \_166_  (
  );
  sg13g2_nand2_1 \_167_  (
  );
  sg13g2_nand2_1 \_168_  (
  );
  sg13g2_nand2_1 \_169_  (
  );
  sg13g2_nand2_1 \_170_  (
  );
  sg13g2_nand2_1 \_171_  (
  );
  sg13g2_nand2_1 \_172_  (
  );
  sg13g2_nand2_1 \_173_  (
  );
  sg13g2_nand2_1 \_174_  (
  );
  sg13g2_nand2_1 \_175_  (
  );
  sg13g2_nand2_1 \_176_  (
  );
  sg13g2_nand2_1 \_177_  (
  );
  sg13g2_nand2_1 \_178_  (
  );
  sg13g2_nand2_1 \_179_  (
  );
  sg13g2_nand2_1 \_180_  (
  );
  sg13g2_nand2_1 \_181_  (
  );
  sg13g2_nand2_1 \_182_  (
  );
  sg13g2_nand2_1 \_183_  (
  );
  sg13g2_nand2_1 \_184_  (
  );
  sg13g2_nand2_1 \_185_  (
  );
  sg13g2_nand2_1 \_186_  (
  );
  sg13g2_nand2_1 \_187_  (
  );
  sg13g2_nand2_1 \_188_  (
  );
  sg13g2_nand2_1 \_189_  (
  );
  sg13g2_nand2_1 \_190_  (
  );
  sg13g2_nand2_1 \_191_  (
  );
  sg13g2_nand2_1 \_192_  (
  );
  sg13g2_nand2_1 \_193_  (
  );
  sg13g2_nand2_1 \_194_  (
  );
  sg13g2_nand2_1 \_195_  (
  );
  sg13g2_nand2_1 \_196_  (
  );
  sg13g2_nand2_1 \_197_  (
  );
  sg13g2_nand2_1 \_198_  (
  );
  sg13g2_nand2_1 \_199_  (
  );
  sg13g2_nand2_1 \_200_  (
  );
  sg13g2_nand2_1 \_201_  (
  );
  sg13g2_nand2_1 \_202_  (
  );
  sg13g2_nand2_1 \_203_  (
  );
  sg13g2_nand2_1 \_204_  (
  );
  sg13g2_nand2_1 \_205_  (
  );
  sg13g2_nand2_1 \_206_  (
  );
  sg13g2_nand2_1 \_207_  (
  );
  sg13g2_nand2_1 \_208_  (
  );
  sg13g2_nand2_1 \_209_  (
  );
  sg13g2_nand2_1 \_210_  (
  );
  sg13g2_nand2_1 \_211_  (
  );
  sg13g2_nand2_1 \_212_  (
  );
  sg13g2_nand2_1 \_213_  (
  );
  sg13g2_nand2_1 \_214_  (
  );
  sg13g2_nand2_1 \_215_  (
  );
  sg13g2_nand2_1 \_216_  (
  );
  sg13g2_nand2_1 \_217_  (
  );
  sg13g2_nand2_1 \_218_  (
  );
  sg13g2_nand2_1 \_219_  (
  );
  sg13g2_nand2_1 \_220_  (
  );
  sg13g2_nand2_1 \_221_  (
  );
  sg13g2_nand2_1 \_222_  (
  );
  sg13g2_nand2_1 \_223_  (
  );
  sg13g2_nand2_1 \_224_  (
  );
  sg13g2_nand2_1 \_225_  (
  );
  sg13g2_nand2_1 \_226_  (
  );
  sg13g2_nand2_1 \_227_  (
  );
  sg13g2_nand2_1 \_228_  (
  );
  sg13g2_nand2_1 \_229_  (
  );
  sg13g2_nand2_1 \_230_  (
  );
  sg13g2_nand2_1 \_231_  (
  );
  sg13g2_nand2_1 \_232_  (
  );
  sg13g2_nand2_1 \_233_  (
  );
  sg13g2_nand2_1 \_234_  (
  );
  sg13g2_nand2_1 \_235_  (
  );
  sg13g2_nand2_1 \_236_  (
  );
  sg13g2_nand2_1 \_237_  (
  );
  sg13g2_nand2_1 \_238_  (
  );
  sg13g2_nand2_1 \_239_  (
  );
  sg13g2_nand2_1 \_240_  (
  );
  sg13g2_nand2_1 \_241_  (
  );
  sg13g2_nand2_1 \_242_  (
  );
  sg13g2_nand2_1 \_243_  (
  );
  sg13g2_nand2_1 \_244_  (
  );
  sg13g2_nand2_1 \_245_  (
  );
  sg13g2_nand2_1 \_246_  (
  );
  sg13g2_nand2_1 \_247_  (
  );
  sg13g2_nand2_1 \_248_  (
  );
  sg13g2_nand2_1 \_249_  (
  );
  sg13g2_nand2_1 \_250_  (
  );
  sg13g2_nand2_1 \_251_  (
  );
  sg13g2_nand2_1 \_252_  (
  );
  sg13g2_nand2_1 \_253_  (
  );
  sg13g2_nand2_1 \_254_  (
  );
  sg13g2_nand2_1 \_255_  (
  );
  sg13g2_nand2_1 \_256_  (
  );
  sg13g2_nand2_1 \_257_  (
  );
  sg13g2_nand2_1 \_258_  (
  );
  sg13g2_nand2_1 \_259_  (
  );
  sg13g2_nand2_1 \_260_  (
  );
  sg13g2_nand2_1 \_261_  (
  );
  sg13g2_nand2_1 \_262_  (
  );
  sg13g2_nand2_1 \_263_  (
  );
  sg13g2_nand2_1 \_264_  (
  );
  sg13g2_nand2_1 \_265_  (
  );
  sg13g2_nand2_1 \_266_  (
  );
  sg13g2_nand2_1 \_267_  (
  );
  sg13g2_nand2_1 \_268_  (
  );
  sg13g2_nand2_1 \_269_  (
  );
  sg13g2_nand2_1 \_270_  (
  );
  sg13g2_nand2_1 \_271_  (
  );
  sg13g2_nand2_1 \_272_  (
  );
  sg13g2_nand2_1 \_273_  (
  );
  sg13g2_nand2_1 \_274_  (
  );
  sg13g2_nand2_1 \_275_  (
  );
  sg13g2_nand2_1 \_276_  (
  );
  sg13g2_nand2_1 \_277_  (
  );
  sg13g2_nand2_1 \_278_  (
  );
  sg13g2_nand2_1 \_279_  (
  );
  sg13g2_nand2_1 \_280_  (
  );
  sg13g2_nand2_1 \_281_  (
  );
  sg13g2_nand2_1 \_282_  (
  );
  sg13g2_nand2_1 \_283_  (
  );
  sg13g2_nand2_1 \_284_  (
  );
  sg13g2_nand2_1 \_285_  (
  );
  sg13g2_nand2_1 \_286_  (
  );
  sg13g2_nand2_1 \_287_  (
  );
  sg13g2_nand2_1 \_288_  (
  );
  sg13g2_nand2_1 \_289_  (
  );
  sg13g2_nand2_1 \_290_  (
  );
  sg13g2_nand2_1 \_291_  (
  );
  sg13g2_nand2_1 \_292_  (
  );
  sg13g2_nand2_1 \_293_  (
  );
  sg13g2_nand2_1 \_294_  (
  );
  sg13g2_nand2_1 \_295_  (
  );
  sg13g2_nand2_1 \_296_  (
  );
  sg13g2_nand2_1 \_297_  (
  );
  sg13g2_nand2_1 \_298_  (
  );
  sg13g2_nand2_1 \_299_  (
  );
  sg13g2_nand2_1 \_300_  (
  );
  sg13g2_nand2_1 \_301_  (
  );
  sg13g2_nand2_1 \_302_  (
  );
  sg13g2_nand2_1 \_303_  (
  );
  sg13g2_nand2_1 \_304_  (
  );
  sg13g2_nand2_1 \_305_  (
  );
  sg13g2_nand2_1 \_306_  (
  );
  sg13g2_nand2_1 \_307_  (
  );
  sg13g2_nand2_1 \_308_  (
  );
  sg13g2_nand2_1 \_309_  (
  );
  sg13g2_nand2_1 \_310_  (
  );
  sg13g2_nand2_1 \_311_  (
  );
  sg13g2_nand2_1 \_312_  (
  );
  sg13g2_nand2_1 \_313_  (
  );
  sg13g2_nand2_1 \_314_  (
  );
  sg13g2_nand2_1 \_315_  (
  );
  sg13g2_nand2_1 \_316_  (
  );
  sg13g2_nand2_1 \_317_  (
  );
  sg13g2_nand2_1 \_318_  (
  );
  sg13g2_nand2_1 \_319_  (
  );
  sg13g2_nand2_1 \_320_  (
  );
  sg13g2_nand2_1 \_321_  (
  );
  sg13g2_nand2_1 \_322_  (
  );
  sg13g2_nand2_1 \_323_  (
  );
  sg13g2_nand2_1 \_324_  (
  );
  sg13g2_nand2_1 \_325_  (
  );
  sg13g2_nand2_1 \_326_  (
  );
  sg13g2_nand2_1 \_327_  (
  );
  sg13g2_nand2_1 \_328_  (
  );
  sg13g2_nand2_1 \_329_  (
  );
  sg13g2_nand2_1 \_330_  (
  );
  sg13g2_nand2_1 \_331_  (
  );
  sg13g2_nand2_1 \_332_  (
  );
  sg13g2_nand2_1 \_333_  (
  );
  sg13g2_nand2_1 \_334_  (
  );
  sg13g2_nand2_1 \_335_  (
  );
  sg13g2_nand2_1 \_336_  (
  );
  sg13g2_nand2_1 \_337_  (
  );
  sg13g2_nand2_1 \_338_  (
  );
  sg13g2_nand2_1 \_339_  (
  );
  sg13g2_nand2_1 \_340_  (
  );
  sg13g2_nand2_1 \_341_  (
  );
  sg13g2_nand2_1 \_342_  (
  );
  sg13g2_nand2_1 \_343_  (
  );
  sg13g2_nand2_1 \_344_  (
  );
  sg13g2_nand2_1 \_345_  (
  );
  sg13g2_nand2_1 \_346_  (
  );
  sg13g2_nand2_1 \_347_  (
  );
  sg13g2_nand2_1 \_348_  (
  );
  sg13g2_nand2_1 \_349_  (
  );
  sg13g2_nand2_1 \_350_  (
  );
  sg13g2_nand2_1 \_351_  (
  );
  sg13g2_nand2_1 \_352_  (
  );
  sg13g2_nand2_1 \_353_  (
  );
  sg13g2_nand2_1 \_354_  (
  );
  sg13g2_nand2_1 \_355_  (
  );
  sg13g2_nand2_1 \_356_  (
  );
  sg13g2_nand2_1 \_357_  (
  );
  sg13g2_nand2_1 \_358_  (
  );
  sg13g2_nand2_1 \_359_  (
  );
  sg13g2_nand2_1 \_360_  (
  );
  sg13g2_nand2_1 \_361_  (
  );
  sg13g2_nand2_1 \_362_  (
  );
  sg13g2_nand2_1 \_363_  (
  );
  sg13g2_nand2_1 \_364_  (
  );
  sg13g2_nand2_1 \_365_  (
  );
  sg13g2_nand2_1 \_366_  (
  );
  sg13g2_nand2_1 \_367_  (
  );
  sg13g2_nand2_1 \_368_  (
  );
  sg13g2_nand2_1 \_369_  (
  );
  sg13g2_nand2_1 \_370_  (
  );
  sg13g2_nand2_1 \_371_  (
  );
  sg13g2_nand2_1 \_372_  (
  );
  sg13g2_nand2_1 \_373_  (
  );
  sg13g2_nand2_1 \_374_  (
  );
  sg13g2_nand2_1 \_375_  (
  );
  sg13g2_nand2_1 \_376_  (
  );
  sg13g2_nand2_1 \_377_  (
  );
  RM_IHPSG13_1P_1024x32_c2_bm_bist \u_tap_ram.u_sram  (
  );
endmodule
