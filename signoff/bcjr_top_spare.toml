include = ["signoff/bcjr_top.limits.toml", "signoff/bcjr_top.bumps.toml"]
design = "$function/bcjr_top.json"
patience = 6

# The spare base's results, the released top that it starts from (release
# 1.2), the design file of release 1.2's function (make eco-source), the
# spare partition's views and its release run of sign-off, which the levels
# check reads. make spare-top-signoff sets them from the stage's variables.
[vars]
spare = "build/bcjr_top_spare"
start = "build/eco1"
function = "build/eco1"
views = "build/bcjr_part_spare/views"
part_report = "build/signoff/release_part_spare/report.json"

[files]
synth = "$spare/1_synth.v"
odb = "$spare/6_final.odb"
gds = "$spare/6_final.gds"

# outline: the released rectangle
[[goal]]
figure = "die_width_um"
min = 522.283
max = 522.293

[[goal]]
figure = "die_height_um"
min = 213.835
max = 213.845

# Spares are placed on sites that fillers held, and nothing else moves.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The spare stage removes the fillers on the sites where it places the spare cells (reports/spare_fillers_removed.txt). Every other cell of the start keeps its place. The list is written by make spare-except from the stage's report and must follow it on another start database."
except = ["ECO1_FILLER_108_63", "ECO1_FILLER_108_65", "ECO1_FILLER_111_89", "ECO1_FILLER_111_91", "ECO1_FILLER_111_93", "ECO1_FILLER_111_95", "ECO1_FILLER_112_90", "ECO1_FILLER_112_92", "ECO1_FILLER_112_94", "ECO1_FILLER_112_96", "ECO1_FILLER_113_101", "ECO1_FILLER_113_77", "ECO1_FILLER_113_79", "ECO1_FILLER_113_81", "ECO1_FILLER_113_83", "ECO1_FILLER_113_85", "ECO1_FILLER_113_87", "ECO1_FILLER_113_89", "ECO1_FILLER_113_91", "ECO1_FILLER_113_93", "ECO1_FILLER_113_95", "ECO1_FILLER_113_97", "ECO1_FILLER_113_99", "ECO1_FILLER_114_69", "ECO1_FILLER_114_71", "ECO1_FILLER_114_73", "ECO1_FILLER_114_75", "ECO1_FILLER_114_77", "ECO1_FILLER_114_79", "ECO1_FILLER_114_81", "ECO1_FILLER_114_83", "ECO1_FILLER_114_85", "ECO1_FILLER_114_87", "ECO1_FILLER_114_89", "ECO1_FILLER_114_91", "ECO1_FILLER_114_93", "ECO1_FILLER_115_69", "ECO1_FILLER_115_71", "ECO1_FILLER_115_73", "ECO1_FILLER_115_75", "ECO1_FILLER_115_77", "ECO1_FILLER_115_79", "ECO1_FILLER_115_81", "ECO1_FILLER_116_64", "ECO1_FILLER_116_66", "ECO1_FILLER_116_68", "ECO1_FILLER_116_70", "ECO1_FILLER_116_72", "ECO1_FILLER_116_74", "ECO1_FILLER_116_76", "ECO1_FILLER_116_78", "ECO1_FILLER_85_57", "ECO1_FILLER_85_59", "ECO1_FILLER_85_61", "ECO1_FILLER_85_63", "ECO1_FILLER_85_65", "ECO1_FILLER_85_67", "ECO1_FILLER_85_69", "ECO1_FILLER_85_71", "ECO1_FILLER_85_73", "ECO1_FILLER_85_75", "ECO1_FILLER_85_77", "ECO1_FILLER_85_79", "ECO1_FILLER_85_81", "ECO1_FILLER_85_83", "ECO1_FILLER_85_85", "ECO1_FILLER_85_87", "ECO1_FILLER_85_89", "ECO1_FILLER_86_47", "ECO1_FILLER_86_49", "ECO1_FILLER_86_51", "ECO1_FILLER_86_53", "ECO1_FILLER_86_55", "ECO1_FILLER_86_57", "ECO1_FILLER_86_59", "ECO1_FILLER_86_61", "ECO1_FILLER_86_63", "ECO1_FILLER_86_65", "ECO1_FILLER_86_67", "ECO1_FILLER_86_69", "ECO1_FILLER_86_71", "ECO1_FILLER_86_73", "ECO1_FILLER_86_75", "ECO1_FILLER_87_52", "ECO1_FILLER_87_54", "ECO1_FILLER_87_56", "ECO1_FILLER_87_58", "ECO1_FILLER_87_60", "ECO1_FILLER_87_62", "ECO1_FILLER_87_64", "ECO1_FILLER_87_66", "ECO1_FILLER_87_68", "ECO1_FILLER_87_70", "ECO1_FILLER_87_72", "ECO1_FILLER_87_74", "ECO1_FILLER_87_76", "ECO1_FILLER_87_78", "ECO1_FILLER_87_80", "ECO1_FILLER_87_82", "ECO1_FILLER_87_84", "FILLER_0_5501", "FILLER_0_5503", "FILLER_0_5516", "FILLER_0_5518", "FILLER_0_5520", "FILLER_101_838", "FILLER_101_840", "FILLER_101_842", "FILLER_101_844", "FILLER_101_846", "FILLER_101_848", "FILLER_101_850", "FILLER_101_852", "FILLER_101_854", "FILLER_101_856", "FILLER_101_858", "FILLER_101_860", "FILLER_101_862", "FILLER_104_848", "FILLER_104_850", "FILLER_105_1079", "FILLER_105_1081", "FILLER_105_1083", "FILLER_105_1085", "FILLER_105_1087", "FILLER_105_1089", "FILLER_105_1091", "FILLER_105_1093", "FILLER_105_1095", "FILLER_105_1097", "FILLER_105_1099", "FILLER_105_1101", "FILLER_105_1103", "FILLER_105_1105", "FILLER_105_1107", "FILLER_105_1109", "FILLER_105_1111", "FILLER_105_1113", "FILLER_105_1115", "FILLER_105_1117", "FILLER_105_1119", "FILLER_105_1121", "FILLER_105_1123", "FILLER_105_1125", "FILLER_105_1127", "FILLER_105_1129", "FILLER_105_1131", "FILLER_105_1133", "FILLER_105_1135", "FILLER_105_1137", "FILLER_105_3127", "FILLER_105_3129", "FILLER_105_3131", "FILLER_105_3133", "FILLER_105_3135", "FILLER_105_843", "FILLER_105_845", "FILLER_105_847", "FILLER_105_849", "FILLER_105_851", "FILLER_105_853", "FILLER_105_855", "FILLER_105_857", "FILLER_105_859", "FILLER_106_3136", "FILLER_106_3138", "FILLER_106_3140", "FILLER_106_3142", "FILLER_106_838", "FILLER_106_840", "FILLER_106_842", "FILLER_106_844", "FILLER_106_846", "FILLER_106_848", "FILLER_106_850", "FILLER_106_852", "FILLER_106_854", "FILLER_106_856", "FILLER_106_858", "FILLER_106_860", "FILLER_106_862", "FILLER_107_838", "FILLER_107_840", "FILLER_107_842", "FILLER_107_844", "FILLER_107_846", "FILLER_107_848", "FILLER_107_850", "FILLER_107_852", "FILLER_107_854", "FILLER_107_856", "FILLER_107_858", "FILLER_107_860", "FILLER_107_862", "FILLER_107_864", "FILLER_107_866", "FILLER_107_868", "FILLER_108_3126", "FILLER_108_3128", "FILLER_108_3130", "FILLER_108_3132", "FILLER_108_3134", "FILLER_108_3136", "FILLER_108_3138", "FILLER_108_3140", "FILLER_108_3142", "FILLER_108_3144", "FILLER_108_3146", "FILLER_108_3148", "FILLER_108_3150", "FILLER_108_3152", "FILLER_108_5362", "FILLER_108_5364", "FILLER_108_5366", "FILLER_109_5315", "FILLER_109_5317", "FILLER_109_5319", "FILLER_109_5321", "FILLER_109_5323", "FILLER_109_5325", "FILLER_109_5327", "FILLER_109_5329", "FILLER_109_5331", "FILLER_109_5333", "FILLER_109_5335", "FILLER_109_5337", "FILLER_109_5339", "FILLER_109_5341", "FILLER_109_5343", "FILLER_109_5345", "FILLER_109_5347", "FILLER_109_640", "FILLER_109_642", "FILLER_109_644", "FILLER_109_646", "FILLER_109_648", "FILLER_109_650", "FILLER_10_2314", "FILLER_10_2316", "FILLER_10_2318", "FILLER_10_2320", "FILLER_10_2322", "FILLER_10_2324", "FILLER_10_2326", "FILLER_10_2328", "FILLER_10_2330", "FILLER_10_2332", "FILLER_10_2334", "FILLER_10_2336", "FILLER_10_2338", "FILLER_111_3091", "FILLER_111_3093", "FILLER_111_3095", "FILLER_111_3097", "FILLER_111_3099", "FILLER_111_3101", "FILLER_111_3103", "FILLER_111_3105", "FILLER_111_3107", "FILLER_111_3109", "FILLER_111_3111", "FILLER_111_3113", "FILLER_111_3115", "FILLER_111_3117", "FILLER_111_3119", "FILLER_111_3121", "FILLER_111_3123", "FILLER_111_3125", "FILLER_111_3127", "FILLER_111_3129", "FILLER_111_3131", "FILLER_111_3133", "FILLER_111_3135", "FILLER_111_348", "FILLER_111_350", "FILLER_111_352", "FILLER_111_354", "FILLER_111_356", "FILLER_111_358", "FILLER_111_360", "FILLER_111_362", "FILLER_111_364", "FILLER_111_366", "FILLER_111_368", "FILLER_111_370", "FILLER_111_372", "FILLER_111_374", "FILLER_111_376", "FILLER_111_378", "FILLER_111_7601", "FILLER_111_7603", "FILLER_111_7605", "FILLER_111_7607", "FILLER_111_7609", "FILLER_111_7611", "FILLER_111_7613", "FILLER_111_7615", "FILLER_111_7617", "FILLER_111_7619", "FILLER_111_7621", "FILLER_111_7623", "FILLER_111_7625", "FILLER_111_7627", "FILLER_111_7629", "FILLER_111_7631", "FILLER_111_7633", "FILLER_111_7635", "FILLER_111_7637", "FILLER_111_7639", "FILLER_111_7641", "FILLER_111_7643", "FILLER_111_7645", "FILLER_111_7647", "FILLER_111_7649", "FILLER_111_7651", "FILLER_111_7653", "FILLER_111_7655", "FILLER_111_7657", "FILLER_111_7659", "FILLER_111_7661", "FILLER_111_7663", "FILLER_111_7665", "FILLER_111_7667", "FILLER_111_7669", "FILLER_111_7671", "FILLER_111_7673", "FILLER_111_7675", "FILLER_111_7677", "FILLER_111_7679", "FILLER_111_7681", "FILLER_111_7683", "FILLER_112_357", "FILLER_112_359", "FILLER_112_361", "FILLER_112_363", "FILLER_112_365", "FILLER_112_367", "FILLER_112_369", "FILLER_112_371", "FILLER_112_373", "FILLER_112_375", "FILLER_112_377", "FILLER_112_379", "FILLER_112_381", "FILLER_112_5322", "FILLER_112_5324", "FILLER_112_5326", "FILLER_112_5328", "FILLER_112_5330", "FILLER_112_5332", "FILLER_112_5334", "FILLER_112_5336", "FILLER_112_5338", "FILLER_112_5340", "FILLER_112_5342", "FILLER_112_604", "FILLER_112_606", "FILLER_112_608", "FILLER_112_610", "FILLER_112_612", "FILLER_112_614", "FILLER_112_616", "FILLER_112_618", "FILLER_112_620", "FILLER_112_622", "FILLER_112_624", "FILLER_112_626", "FILLER_112_628", "FILLER_112_630", "FILLER_112_632", "FILLER_112_634", "FILLER_112_636", "FILLER_112_647", "FILLER_112_649", "FILLER_112_651", "FILLER_112_653", "FILLER_112_655", "FILLER_112_657", "FILLER_112_659", "FILLER_112_661", "FILLER_112_663", "FILLER_112_665", "FILLER_112_879", "FILLER_112_881", "FILLER_112_883", "FILLER_112_885", "FILLER_112_887", "FILLER_112_889", "FILLER_113_354", "FILLER_113_356", "FILLER_113_358", "FILLER_113_360", "FILLER_113_362", "FILLER_113_364", "FILLER_113_366", "FILLER_113_368", "FILLER_113_370", "FILLER_113_372", "FILLER_113_374", "FILLER_113_5315", "FILLER_113_5317", "FILLER_113_5319", "FILLER_113_5321", "FILLER_113_5323", "FILLER_113_5325", "FILLER_113_5327", "FILLER_113_5329", "FILLER_113_5331", "FILLER_113_5333", "FILLER_113_5335", "FILLER_113_5337", "FILLER_113_5339", "FILLER_113_5341", "FILLER_115_345", "FILLER_115_347", "FILLER_115_349", "FILLER_115_351", "FILLER_115_353", "FILLER_115_355", "FILLER_115_357", "FILLER_115_359", "FILLER_115_361", "FILLER_115_363", "FILLER_117_1069", "FILLER_117_1071", "FILLER_117_1073", "FILLER_117_1075", "FILLER_117_1077", "FILLER_117_1079", "FILLER_117_1081", "FILLER_117_1083", "FILLER_117_1085", "FILLER_117_1087", "FILLER_117_1089", "FILLER_117_1091", "FILLER_117_1093", "FILLER_117_1095", "FILLER_117_1097", "FILLER_117_1099", "FILLER_117_619", "FILLER_117_621", "FILLER_117_623", "FILLER_117_625", "FILLER_117_627", "FILLER_117_629", "FILLER_117_631", "FILLER_117_633", "FILLER_117_635", "FILLER_117_637", "FILLER_117_639", "FILLER_117_641", "FILLER_117_643", "FILLER_11_3655", "FILLER_11_3657", "FILLER_11_3659", "FILLER_11_3661", "FILLER_11_3663", "FILLER_11_3665", "FILLER_11_3667", "FILLER_11_3669", "FILLER_11_3671", "FILLER_11_3673", "FILLER_11_3675", "FILLER_11_3677", "FILLER_11_3679", "FILLER_11_3688", "FILLER_11_3690", "FILLER_11_3692", "FILLER_11_5548", "FILLER_11_5550", "FILLER_11_5552", "FILLER_11_5554", "FILLER_11_5556", "FILLER_11_5558", "FILLER_11_5560", "FILLER_11_5562", "FILLER_11_7396", "FILLER_11_7398", "FILLER_11_7400", "FILLER_11_7402", "FILLER_11_7404", "FILLER_11_7406", "FILLER_11_7408", "FILLER_11_7410", "FILLER_11_7412", "FILLER_12_2314", "FILLER_12_2316", "FILLER_12_2318", "FILLER_12_2320", "FILLER_12_2322", "FILLER_12_2324", "FILLER_12_2326", "FILLER_12_3649", "FILLER_12_3651", "FILLER_12_3688", "FILLER_12_3690", "FILLER_13_5548", "FILLER_13_5550", "FILLER_13_5552", "FILLER_13_7396", "FILLER_13_7398", "FILLER_13_7400", "FILLER_13_7402", "FILLER_14_2314", "FILLER_14_2316", "FILLER_14_3675", "FILLER_14_3677", "FILLER_14_3679", "FILLER_14_3681", "FILLER_14_3683", "FILLER_21_533", "FILLER_21_535", "FILLER_21_537", "FILLER_21_539", "FILLER_21_541", "FILLER_21_569", "FILLER_21_571", "FILLER_21_573", "FILLER_21_575", "FILLER_21_577", "FILLER_21_579", "FILLER_21_581", "FILLER_21_583", "FILLER_21_585", "FILLER_21_587", "FILLER_21_589", "FILLER_21_591", "FILLER_21_593", "FILLER_21_595", "FILLER_21_597", "FILLER_21_599", "FILLER_21_601", "FILLER_21_603", "FILLER_21_605", "FILLER_21_607", "FILLER_21_609", "FILLER_21_611", "FILLER_21_613", "FILLER_21_615", "FILLER_21_617", "FILLER_21_619", "FILLER_21_621", "FILLER_21_623", "FILLER_21_625", "FILLER_21_627", "FILLER_21_629", "FILLER_21_631", "FILLER_21_633", "FILLER_21_635", "FILLER_21_637", "FILLER_21_639", "FILLER_21_641", "FILLER_21_643", "FILLER_21_645", "FILLER_21_647", "FILLER_24_818", "FILLER_24_820", "FILLER_24_822", "FILLER_24_824", "FILLER_24_826", "FILLER_24_828", "FILLER_24_830", "FILLER_24_832", "FILLER_24_834", "FILLER_24_836", "FILLER_24_838", "FILLER_24_840", "FILLER_24_842", "FILLER_24_844", "FILLER_24_846", "FILLER_24_848", "FILLER_24_850", "FILLER_24_852", "FILLER_24_854", "FILLER_24_856", "FILLER_24_858", "FILLER_24_860", "FILLER_24_862", "FILLER_24_864", "FILLER_24_866", "FILLER_24_868", "FILLER_24_870", "FILLER_24_872", "FILLER_24_874", "FILLER_24_876", "FILLER_24_878", "FILLER_24_880", "FILLER_24_882", "FILLER_24_884", "FILLER_24_886", "FILLER_24_888", "FILLER_31_290", "FILLER_31_292", "FILLER_31_294", "FILLER_31_296", "FILLER_31_298", "FILLER_31_300", "FILLER_31_302", "FILLER_31_304", "FILLER_31_306", "FILLER_31_308", "FILLER_31_310", "FILLER_31_312", "FILLER_31_314", "FILLER_31_316", "FILLER_31_318", "FILLER_31_320", "FILLER_31_322", "FILLER_31_324", "FILLER_31_326", "FILLER_31_328", "FILLER_31_330", "FILLER_31_332", "FILLER_31_334", "FILLER_31_336", "FILLER_31_338", "FILLER_31_340", "FILLER_31_342", "FILLER_31_344", "FILLER_31_346", "FILLER_31_348", "FILLER_31_350", "FILLER_31_352", "FILLER_31_354", "FILLER_31_356", "FILLER_31_358", "FILLER_31_360", "FILLER_31_362", "FILLER_31_364", "FILLER_31_366", "FILLER_31_368", "FILLER_31_370", "FILLER_31_372", "FILLER_31_374", "FILLER_31_376", "FILLER_31_378", "FILLER_31_59", "FILLER_31_61", "FILLER_31_63", "FILLER_32_1119", "FILLER_32_1121", "FILLER_32_1123", "FILLER_32_1125", "FILLER_32_1127", "FILLER_32_1129", "FILLER_32_70", "FILLER_32_72", "FILLER_32_74", "FILLER_32_76", "FILLER_32_78", "FILLER_32_80", "FILLER_32_82", "FILLER_32_84", "FILLER_32_86", "FILLER_32_928", "FILLER_32_930", "FILLER_33_68", "FILLER_33_70", "FILLER_33_72", "FILLER_33_74", "FILLER_33_76", "FILLER_33_78", "FILLER_33_80", "FILLER_33_82", "FILLER_33_84", "FILLER_33_86", "FILLER_33_88", "FILLER_33_90", "FILLER_33_92", "FILLER_34_1068", "FILLER_34_1070", "FILLER_34_1072", "FILLER_34_1074", "FILLER_34_1076", "FILLER_34_1078", "FILLER_34_1080", "FILLER_34_1082", "FILLER_34_1084", "FILLER_34_1086", "FILLER_34_1088", "FILLER_34_1090", "FILLER_34_1092", "FILLER_34_1094", "FILLER_34_1096", "FILLER_34_1098", "FILLER_34_1100", "FILLER_34_1102", "FILLER_34_1104", "FILLER_34_1106", "FILLER_34_1108", "FILLER_34_1110", "FILLER_34_1112", "FILLER_34_1114", "FILLER_34_1116", "FILLER_34_1118", "FILLER_34_1120", "FILLER_34_1122", "FILLER_34_1124", "FILLER_34_1126", "FILLER_34_1128", "FILLER_34_1130", "FILLER_34_1132", "FILLER_34_1134", "FILLER_34_1136", "FILLER_34_1138", "FILLER_34_71", "FILLER_34_73", "FILLER_34_75", "FILLER_34_77", "FILLER_34_79", "FILLER_34_81", "FILLER_34_83", "FILLER_34_85", "FILLER_34_87", "FILLER_34_89", "FILLER_34_91", "FILLER_34_928", "FILLER_34_93", "FILLER_34_930", "FILLER_34_932", "FILLER_34_934", "FILLER_34_936", "FILLER_34_938", "FILLER_34_95", "FILLER_36_78", "FILLER_36_80", "FILLER_36_82", "FILLER_36_84", "FILLER_36_928", "FILLER_36_930", "FILLER_37_1120", "FILLER_37_1122", "FILLER_37_1124", "FILLER_37_1126", "FILLER_38_67", "FILLER_38_69", "FILLER_38_71", "FILLER_38_73", "FILLER_38_75", "FILLER_42_1962", "FILLER_42_1964", "FILLER_42_1966", "FILLER_42_1968", "FILLER_42_1970", "FILLER_42_1972", "FILLER_42_1974", "FILLER_42_1976", "FILLER_42_1978", "FILLER_42_1980", "FILLER_42_1982", "FILLER_42_1984", "FILLER_42_1986", "FILLER_45_8782", "FILLER_45_8784", "FILLER_45_8786", "FILLER_45_8788", "FILLER_45_8790", "FILLER_45_8792", "FILLER_46_6412", "FILLER_46_6414", "FILLER_46_6416", "FILLER_46_6418", "FILLER_46_6420", "FILLER_46_6422", "FILLER_46_6424", "FILLER_46_6426", "FILLER_46_6428", "FILLER_46_6430", "FILLER_46_6432", "FILLER_46_6434", "FILLER_46_6436", "FILLER_46_6438", "FILLER_46_6440", "FILLER_46_6442", "FILLER_46_6444", "FILLER_46_6446", "FILLER_46_6448", "FILLER_46_6450", "FILLER_46_6452", "FILLER_46_6454", "FILLER_46_6456", "FILLER_46_6458", "FILLER_46_6460", "FILLER_46_6462", "FILLER_47_8782", "FILLER_47_8784", "FILLER_47_8786", "FILLER_47_8788", "FILLER_47_8790", "FILLER_47_8792", "FILLER_47_8794", "FILLER_47_8796", "FILLER_47_8798", "FILLER_47_8800", "FILLER_47_8802", "FILLER_47_8804", "FILLER_47_8806", "FILLER_48_1938", "FILLER_48_1940", "FILLER_48_1942", "FILLER_48_1944", "FILLER_48_1946", "FILLER_48_1948", "FILLER_48_1950", "FILLER_48_1952", "FILLER_48_1954", "FILLER_48_1956", "FILLER_48_1958", "FILLER_48_1960", "FILLER_48_1962", "FILLER_48_1986", "FILLER_48_1988", "FILLER_48_1990", "FILLER_48_1992", "FILLER_48_1994", "FILLER_48_1996", "FILLER_48_1998", "FILLER_48_4185", "FILLER_48_4187", "FILLER_48_4189", "FILLER_48_4191", "FILLER_48_4193", "FILLER_48_4195", "FILLER_48_4197", "FILLER_48_4199", "FILLER_48_4201", "FILLER_48_4203", "FILLER_48_4205", "FILLER_48_4207", "FILLER_48_4209", "FILLER_48_4211", "FILLER_48_4213", "FILLER_48_4215", "FILLER_48_4217", "FILLER_48_4219", "FILLER_48_4221", "FILLER_48_4223", "FILLER_48_4225", "FILLER_48_4227", "FILLER_48_4229", "FILLER_48_4231", "FILLER_48_4233", "FILLER_48_4235", "FILLER_48_4237", "FILLER_48_4239", "FILLER_48_4241", "FILLER_48_4243", "FILLER_48_4245", "FILLER_48_4247", "FILLER_48_4249", "FILLER_49_1992", "FILLER_49_1994", "FILLER_49_1996", "FILLER_49_1998", "FILLER_49_2000", "FILLER_49_2002", "FILLER_49_2004", "FILLER_49_6449", "FILLER_49_6451", "FILLER_49_6453", "FILLER_49_6455", "FILLER_49_6457", "FILLER_49_6459", "FILLER_49_6461", "FILLER_49_6463", "FILLER_49_6465", "FILLER_49_6467", "FILLER_49_6469", "FILLER_49_6471", "FILLER_49_6473", "FILLER_49_8782", "FILLER_49_8784", "FILLER_49_8786", "FILLER_49_8788", "FILLER_49_8790", "FILLER_49_8792", "FILLER_49_8794", "FILLER_49_8796", "FILLER_49_8798", "FILLER_49_8800", "FILLER_49_8802", "FILLER_49_8804", "FILLER_49_8806", "FILLER_49_8808", "FILLER_4_2314", "FILLER_4_2316", "FILLER_4_2318", "FILLER_4_2320", "FILLER_50_1993", "FILLER_50_1995", "FILLER_50_1997", "FILLER_50_1999", "FILLER_50_2001", "FILLER_51_1997", "FILLER_51_1999", "FILLER_51_4222", "FILLER_51_4224", "FILLER_51_4226", "FILLER_51_4228", "FILLER_51_4230", "FILLER_51_4232", "FILLER_51_4234", "FILLER_51_4236", "FILLER_51_4238", "FILLER_51_4240", "FILLER_51_4242", "FILLER_51_4244", "FILLER_51_8782", "FILLER_51_8784", "FILLER_51_8786", "FILLER_51_8788", "FILLER_51_8790", "FILLER_51_8792", "FILLER_51_8794", "FILLER_51_8796", "FILLER_51_8798", "FILLER_53_8782", "FILLER_53_8784", "FILLER_53_8786", "FILLER_53_8788", "FILLER_54_6435", "FILLER_54_6437", "FILLER_54_6439", "FILLER_54_6441", "FILLER_54_6443", "FILLER_54_6445", "FILLER_54_6447", "FILLER_5_3654", "FILLER_5_3656", "FILLER_5_3658", "FILLER_5_3660", "FILLER_5_3662", "FILLER_5_3664", "FILLER_5_3666", "FILLER_5_3668", "FILLER_5_3670", "FILLER_5_3672", "FILLER_5_3674", "FILLER_5_3676", "FILLER_5_3678", "FILLER_5_3680", "FILLER_5_5548", "FILLER_5_5550", "FILLER_5_5552", "FILLER_5_5554", "FILLER_5_5556", "FILLER_5_7396", "FILLER_5_7398", "FILLER_5_7400", "FILLER_5_7402", "FILLER_5_7404", "FILLER_5_7406", "FILLER_61_40", "FILLER_61_42", "FILLER_61_44", "FILLER_61_46", "FILLER_61_48", "FILLER_61_50", "FILLER_61_52", "FILLER_61_54", "FILLER_61_56", "FILLER_61_58", "FILLER_61_60", "FILLER_61_62", "FILLER_61_64", "FILLER_61_66", "FILLER_61_68", "FILLER_61_70", "FILLER_61_72", "FILLER_61_74", "FILLER_61_76", "FILLER_61_78", "FILLER_61_80", "FILLER_61_82", "FILLER_61_84", "FILLER_61_86", "FILLER_62_45", "FILLER_62_47", "FILLER_62_49", "FILLER_62_51", "FILLER_62_53", "FILLER_62_549", "FILLER_62_55", "FILLER_62_551", "FILLER_62_553", "FILLER_62_555", "FILLER_62_557", "FILLER_62_559", "FILLER_62_561", "FILLER_62_563", "FILLER_62_565", "FILLER_62_567", "FILLER_62_569", "FILLER_62_57", "FILLER_62_571", "FILLER_62_573", "FILLER_62_575", "FILLER_62_577", "FILLER_62_579", "FILLER_62_581", "FILLER_62_583", "FILLER_62_585", "FILLER_62_587", "FILLER_62_589", "FILLER_62_59", "FILLER_62_591", "FILLER_62_593", "FILLER_62_595", "FILLER_62_597", "FILLER_62_599", "FILLER_62_601", "FILLER_62_603", "FILLER_62_605", "FILLER_62_607", "FILLER_62_609", "FILLER_62_61", "FILLER_62_611", "FILLER_62_613", "FILLER_62_615", "FILLER_62_617", "FILLER_62_619", "FILLER_62_621", "FILLER_62_623", "FILLER_62_625", "FILLER_62_627", "FILLER_62_629", "FILLER_62_63", "FILLER_62_631", "FILLER_62_65", "FILLER_62_67", "FILLER_62_69", "FILLER_62_71", "FILLER_62_73", "FILLER_62_75", "FILLER_62_77", "FILLER_62_79", "FILLER_62_81", "FILLER_62_83", "FILLER_62_85", "FILLER_62_87", "FILLER_62_89", "FILLER_62_91", "FILLER_62_93", "FILLER_63_1080", "FILLER_63_1082", "FILLER_63_1084", "FILLER_63_1086", "FILLER_63_1088", "FILLER_63_1090", "FILLER_63_1092", "FILLER_63_1094", "FILLER_63_1096", "FILLER_63_1098", "FILLER_63_1100", "FILLER_63_1102", "FILLER_63_1104", "FILLER_63_1106", "FILLER_63_1108", "FILLER_63_1110", "FILLER_63_1112", "FILLER_63_1114", "FILLER_63_1116", "FILLER_63_1118", "FILLER_63_1120", "FILLER_63_1122", "FILLER_63_1124", "FILLER_63_1126", "FILLER_63_1128", "FILLER_63_1130", "FILLER_63_1132", "FILLER_63_1134", "FILLER_63_1136", "FILLER_63_1138", "FILLER_63_1140", "FILLER_63_1142", "FILLER_63_1144", "FILLER_63_1146", "FILLER_63_1148", "FILLER_63_1150", "FILLER_63_1152", "FILLER_63_1154", "FILLER_63_1156", "FILLER_63_1158", "FILLER_63_1160", "FILLER_63_1162", "FILLER_63_1164", "FILLER_63_1166", "FILLER_63_1168", "FILLER_64_347", "FILLER_64_349", "FILLER_64_351", "FILLER_64_353", "FILLER_64_355", "FILLER_64_357", "FILLER_64_359", "FILLER_64_361", "FILLER_64_363", "FILLER_64_365", "FILLER_64_367", "FILLER_64_369", "FILLER_64_371", "FILLER_64_373", "FILLER_64_375", "FILLER_64_377", "FILLER_64_379", "FILLER_64_381", "FILLER_64_383", "FILLER_64_385", "FILLER_64_833", "FILLER_64_835", "FILLER_64_837", "FILLER_64_839", "FILLER_64_841", "FILLER_64_843", "FILLER_64_845", "FILLER_64_847", "FILLER_64_849", "FILLER_64_851", "FILLER_64_853", "FILLER_64_855", "FILLER_64_857", "FILLER_64_859", "FILLER_64_861", "FILLER_64_863", "FILLER_64_865", "FILLER_64_867", "FILLER_64_869", "FILLER_64_871", "FILLER_64_873", "FILLER_64_875", "FILLER_65_314", "FILLER_65_316", "FILLER_65_318", "FILLER_65_320", "FILLER_65_322", "FILLER_65_324", "FILLER_65_326", "FILLER_65_328", "FILLER_65_330", "FILLER_65_332", "FILLER_65_334", "FILLER_65_358", "FILLER_65_360", "FILLER_65_362", "FILLER_65_364", "FILLER_65_366", "FILLER_65_368", "FILLER_65_370", "FILLER_65_372", "FILLER_65_374", "FILLER_65_376", "FILLER_65_378", "FILLER_65_380", "FILLER_65_382", "FILLER_65_384", "FILLER_65_386", "FILLER_65_836", "FILLER_65_838", "FILLER_65_840", "FILLER_65_842", "FILLER_65_844", "FILLER_65_846", "FILLER_65_848", "FILLER_65_850", "FILLER_65_852", "FILLER_65_854", "FILLER_65_856", "FILLER_65_858", "FILLER_65_860", "FILLER_65_862", "FILLER_65_864", "FILLER_65_866", "FILLER_65_868", "FILLER_66_367", "FILLER_66_369", "FILLER_66_371", "FILLER_66_373", "FILLER_66_375", "FILLER_66_377", "FILLER_66_379", "FILLER_66_381", "FILLER_66_383", "FILLER_66_385", "FILLER_66_387", "FILLER_66_389", "FILLER_66_391", "FILLER_66_393", "FILLER_66_606", "FILLER_66_608", "FILLER_66_610", "FILLER_66_612", "FILLER_67_836", "FILLER_67_838", "FILLER_67_840", "FILLER_67_842", "FILLER_67_844", "FILLER_67_846", "FILLER_67_848", "FILLER_6_2314", "FILLER_6_2316", "FILLER_6_2318", "FILLER_6_2320", "FILLER_6_2322", "FILLER_6_2324", "FILLER_6_2326", "FILLER_6_2328", "FILLER_6_2330", "FILLER_6_3629", "FILLER_6_3631", "FILLER_6_3633", "FILLER_6_3635", "FILLER_75_809", "FILLER_75_811", "FILLER_75_813", "FILLER_75_815", "FILLER_75_817", "FILLER_75_819", "FILLER_75_821", "FILLER_75_823", "FILLER_75_825", "FILLER_75_827", "FILLER_75_829", "FILLER_75_831", "FILLER_75_833", "FILLER_75_835", "FILLER_75_837", "FILLER_75_839", "FILLER_75_841", "FILLER_75_843", "FILLER_75_845", "FILLER_75_847", "FILLER_75_849", "FILLER_75_851", "FILLER_75_853", "FILLER_75_855", "FILLER_75_857", "FILLER_75_859", "FILLER_75_861", "FILLER_75_863", "FILLER_75_865", "FILLER_75_867", "FILLER_75_869", "FILLER_75_871", "FILLER_75_873", "FILLER_7_5548", "FILLER_7_5550", "FILLER_7_5552", "FILLER_7_5554", "FILLER_7_5556", "FILLER_7_5558", "FILLER_7_5560", "FILLER_7_5562", "FILLER_7_5564", "FILLER_7_5566", "FILLER_7_5568", "FILLER_7_5570", "FILLER_7_5572", "FILLER_7_7396", "FILLER_7_7398", "FILLER_7_7400", "FILLER_7_7402", "FILLER_7_7404", "FILLER_7_7406", "FILLER_7_7408", "FILLER_7_7410", "FILLER_7_7412", "FILLER_7_7414", "FILLER_7_7416", "FILLER_7_7418", "FILLER_7_7420", "FILLER_80_1137", "FILLER_80_1139", "FILLER_80_1141", "FILLER_80_1143", "FILLER_80_1145", "FILLER_80_1147", "FILLER_80_1149", "FILLER_80_1151", "FILLER_80_1153", "FILLER_80_1155", "FILLER_80_1157", "FILLER_80_1159", "FILLER_80_1161", "FILLER_80_1163", "FILLER_80_1165", "FILLER_80_1167", "FILLER_80_1169", "FILLER_80_1171", "FILLER_80_1173", "FILLER_80_1175", "FILLER_80_1177", "FILLER_80_1179", "FILLER_80_1181", "FILLER_80_1183", "FILLER_80_1185", "FILLER_81_466", "FILLER_81_468", "FILLER_83_466", "FILLER_83_468", "FILLER_83_470", "FILLER_83_472", "FILLER_83_474", "FILLER_83_476", "FILLER_83_478", "FILLER_85_466", "FILLER_85_468", "FILLER_85_470", "FILLER_85_472", "FILLER_85_474", "FILLER_85_476", "FILLER_85_478", "FILLER_85_480", "FILLER_85_482", "FILLER_85_484", "FILLER_85_486", "FILLER_85_488", "FILLER_85_490", "FILLER_87_466", "FILLER_87_468", "FILLER_87_470", "FILLER_87_472", "FILLER_87_474", "FILLER_87_476", "FILLER_87_478", "FILLER_87_480", "FILLER_87_482", "FILLER_87_484", "FILLER_87_486", "FILLER_87_488", "FILLER_87_490", "FILLER_88_7503", "FILLER_88_7505", "FILLER_88_7507", "FILLER_89_466", "FILLER_89_468", "FILLER_89_470", "FILLER_89_472", "FILLER_89_474", "FILLER_89_476", "FILLER_89_525", "FILLER_89_527", "FILLER_89_529", "FILLER_89_531", "FILLER_89_533", "FILLER_89_535", "FILLER_89_537", "FILLER_89_539", "FILLER_89_541", "FILLER_89_543", "FILLER_89_545", "FILLER_89_547", "FILLER_89_549", "FILLER_89_551", "FILLER_89_553", "FILLER_89_555", "FILLER_89_557", "FILLER_89_559", "FILLER_89_561", "FILLER_89_563", "FILLER_89_565", "FILLER_89_567", "FILLER_89_569", "FILLER_89_571", "FILLER_89_573", "FILLER_89_575", "FILLER_89_577", "FILLER_89_579", "FILLER_89_581", "FILLER_89_583", "FILLER_89_585", "FILLER_89_587", "FILLER_89_589", "FILLER_89_591", "FILLER_89_593", "FILLER_89_595", "FILLER_89_597", "FILLER_89_599", "FILLER_89_601", "FILLER_89_603", "FILLER_89_605", "FILLER_89_607", "FILLER_89_609", "FILLER_89_611", "FILLER_89_613", "FILLER_8_2314", "FILLER_8_2316", "FILLER_8_2318", "FILLER_8_2320", "FILLER_8_2322", "FILLER_8_2324", "FILLER_8_2326", "FILLER_8_2328", "FILLER_8_2330", "FILLER_8_2332", "FILLER_8_2334", "FILLER_8_2336", "FILLER_8_2338", "FILLER_92_1025", "FILLER_92_1027", "FILLER_92_1029", "FILLER_92_1031", "FILLER_92_1033", "FILLER_92_1035", "FILLER_92_1037", "FILLER_92_1039", "FILLER_92_1041", "FILLER_92_1043", "FILLER_92_1045", "FILLER_92_1047", "FILLER_92_1049", "FILLER_92_1051", "FILLER_92_1053", "FILLER_92_1055", "FILLER_92_1057", "FILLER_92_1059", "FILLER_92_1061", "FILLER_92_1063", "FILLER_9_3700", "FILLER_9_3702", "FILLER_9_3704", "FILLER_9_3706", "FILLER_9_3708", "FILLER_9_5548", "FILLER_9_5550", "FILLER_9_5552", "FILLER_9_5554", "FILLER_9_5556", "FILLER_9_5558", "FILLER_9_5560", "FILLER_9_5562", "FILLER_9_5564", "FILLER_9_5566", "FILLER_9_5568", "FILLER_9_5570", "FILLER_9_5572", "FILLER_9_7396", "FILLER_9_7398", "FILLER_9_7400", "FILLER_9_7402", "FILLER_9_7404", "FILLER_9_7406", "FILLER_9_7408", "FILLER_9_7410", "FILLER_9_7412", "FILLER_9_7414", "FILLER_9_7416", "FILLER_9_7418", "FILLER_9_7420", "FILLER_9_7422"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "bcjr_part"
lef = "$views/bcjr_part.lef"
gds = "$views/bcjr_part.gds"
lib = { slow = "$views/bcjr_part_SS.lib", typical = "$views/bcjr_part_TT.lib", fast = "$views/bcjr_part_FF.lib" }
report = "$part_report"

[[mode]]
name = "func"
sdc = ["constraints/bcjr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcjr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bcjr_top/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are substituted after the floorplan and stitched into chains after placement"

# configuration crossing
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "need"]
reason = "The configuration request, its acknowledge and the core's need flag are registered levels of a four-phase handshake. Each enters a two-flop synchronizer on the receiving clock and holds its level until the other side has answered (siena-bcjr specification, section Configuration sets)."

[[crossing]]
scheme = "qualified"
from = ["held_scale", "held_taps"]
to = ["cfg_scale", "cfg_taps"]
reason = "The held set is written only while the request is low or already acknowledged, so it does not change from the fabric edge that raises the request until the core has acknowledged it. The core takes it only when the request has passed its two-flop synchronizer on clk_core, at least two core cycles after that edge, and the data path is bounded to 1 ns (siena-bcjr specification, section Configuration sets, and siena-bcjr interface, section Where requests meet)."

# status to the register file
[[crossing]]
scheme = "synchroniser"
from = ["overflow"]
reason = "STATUS.overflow is a registered level on clk_core, the OR of the partitions' sticky queue overflow flags, which hold until a core reset. It passes a two-flop synchronizer on clk_fabric (siena-bcjr interface, section Registers)."

[[crossing]]
scheme = "synchroniser"
from = ["core_idle", "u_reset_sync_core.stable"]
reason = "STATUS.idle and STATUS.core_reset are single registered levels, each read through a two-flop synchronizer on clk_fabric (siena-bcjr interface, section Registers)."

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.gen_sync_pass[*].u_sync.d"]
reason = "The pass number changes only at the first beat of a frame, at least eight core cycles apart. Each bit passes a two-flop synchronizer, and the register file takes a value only after it has read the same in two fabric cycles running, so bits that resolve in different cycles are never mixed (siena-bcjr interface, section Registers)."

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.gen_sync_frames[*].u_sync.d"]
reason = "The frame count crosses as a registered Gray code, which changes by one bit for each frame that leaves. Each bit passes a two-flop synchronizer and is converted to binary on clk_fabric (siena-bcjr interface, section Registers)."

[[crossing]]
scheme = "synchroniser"
from = ["error_toggle"]
reason = "A misplaced tag toggles a registered level in the distributor. It passes a two-flop synchronizer on clk_fabric, and the register file sets STATUS.format_error on each change that it sees after two more flops (siena-bcjr interface, sections Sample beat and Registers)."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "Each reset pin asserts asynchronously at the clear pins of its own reset synchronizer and is released through its two flops on its own clock (siena-bcjr specification, section Resets, and siena-bcjr interface, section Resets)."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift", "capture"]
reason = "The reset synchronizers are not scan flops, so test mode bypasses them and each reset pin drives the synchronous resets of its clock's logic directly. In test the reset pins are inputs of the pattern, set before the capture pulse and held through it, and the path from each pin is bounded to 1 ns (siena-bcjr specification, sections Scan and Resets)."

# scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "A partition's scan inputs reach only the scan input of its first scan flop in each chain, through buffers. Outside shift scan_en is low, so that flop takes its functional input and the scan input is never captured. In shift it is timed against its chain's own shift clock (siena-bcjr specification, section Scan, and siena-bcjr interface, section Top-level ports)."

# register map
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[10]", "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "No register is wider than 10 bits (STATUS.overflow at bit 9 is the highest), so read data bits 31 to 10 always read 0 (siena-bcjr interface, section Registers)."

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "The highest writable bit is STATUS.format_error at bit 8. SCALE and the taps take bits 7 to 0 and CTRL.commit bit 0, so write data bits 31 to 9 are never stored (siena-bcjr interface, section Registers)."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The slave has zero wait states and treats NONSEQ and SEQ alike, so a transfer is selected by ahb_htrans[1] alone and IDLE and BUSY are both ignored (siena-bcjr interface, section Registers)."

# sample tags
[[allow]]
what = "unread_input"
names = ["smp_data[46]"]
reason = "Tag bit 4 (lane 2, bit 14) is reserved and ignored. The distributor writes the window's configuration generation in its place on in_data (siena-bcjr interface, sections Sample beat and Partition ports)."
