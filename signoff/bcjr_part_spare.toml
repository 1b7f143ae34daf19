include = "signoff/bcjr_part.limits.toml"
design = "designs/bcjr_part.json"
patience = 3

# The spare base's results and the released partition that it starts
# from. make spare-part-signoff sets them from the stage's variables.
[vars]
spare = "build/bcjr_part_spare"
start = "build/bcjr_part"

[files]
synth = "$spare/1_synth.v"
odb = "$spare/6_final.odb"
gds = "$spare/6_final.gds"

# outline: the released rectangle
[[goal]]
figure = "die_width_um"
min = 165.451
max = 165.461

[[goal]]
figure = "die_height_um"
min = 84.775
max = 84.785

# Spares are placed on sites that fillers held, and nothing else moves.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The spare stage removes the fillers on the sites where it places the spare cells (reports/spare_fillers_removed.txt). Every other cell of the start keeps its place. The list is written by make spare-except from the stage's report and must follow it on another start database."
except = ["FILLER_163_228", "FILLER_163_230", "FILLER_163_232", "FILLER_163_234", "FILLER_163_236", "FILLER_163_238", "FILLER_163_240", "FILLER_163_242", "FILLER_163_244", "FILLER_163_246", "FILLER_163_248", "FILLER_163_250", "FILLER_163_252", "FILLER_165_621", "FILLER_165_623", "FILLER_165_625", "FILLER_166_1039", "FILLER_166_1041", "FILLER_166_1043", "FILLER_166_1045", "FILLER_166_1434", "FILLER_166_1436", "FILLER_166_1447", "FILLER_166_1449", "FILLER_166_1451", "FILLER_166_1453", "FILLER_166_1455", "FILLER_166_1457", "FILLER_166_1459", "FILLER_166_1461", "FILLER_166_1463", "FILLER_166_1465", "FILLER_166_1467", "FILLER_166_1469", "FILLER_166_1471", "FILLER_166_2265", "FILLER_166_2267", "FILLER_167_1000", "FILLER_167_1002", "FILLER_167_1004", "FILLER_167_1006", "FILLER_167_1008", "FILLER_167_1010", "FILLER_167_1012", "FILLER_167_1014", "FILLER_167_1016", "FILLER_167_1018", "FILLER_167_1852", "FILLER_167_1854", "FILLER_167_1856", "FILLER_167_1858", "FILLER_167_1860", "FILLER_167_1862", "FILLER_167_1864", "FILLER_167_1866", "FILLER_167_1868", "FILLER_167_1870", "FILLER_167_1872", "FILLER_167_1874", "FILLER_167_1876", "FILLER_167_2665", "FILLER_167_2667", "FILLER_167_992", "FILLER_167_994", "FILLER_167_996", "FILLER_167_998", "FILLER_168_1435", "FILLER_168_1437", "FILLER_168_1439", "FILLER_168_1441", "FILLER_168_1443", "FILLER_168_1840", "FILLER_168_1842", "FILLER_168_1844", "FILLER_168_1846", "FILLER_168_1848", "FILLER_168_1850", "FILLER_168_1852", "FILLER_168_1854", "FILLER_168_1856", "FILLER_168_1858", "FILLER_168_1860", "FILLER_168_203", "FILLER_168_205", "FILLER_168_207", "FILLER_168_209", "FILLER_168_221", "FILLER_168_223", "FILLER_168_2240", "FILLER_168_2242", "FILLER_168_2244", "FILLER_168_2246", "FILLER_168_2248", "FILLER_168_225", "FILLER_168_2250", "FILLER_168_2252", "FILLER_168_2254", "FILLER_168_2256", "FILLER_168_227", "FILLER_168_229", "FILLER_168_231", "FILLER_168_233", "FILLER_168_2668", "FILLER_168_2670", "FILLER_168_2672", "FILLER_168_2674", "FILLER_169_1458", "FILLER_169_1460", "FILLER_169_1809", "FILLER_169_1811", "FILLER_169_1813", "FILLER_169_1815", "FILLER_169_1817", "FILLER_169_1819", "FILLER_169_1821", "FILLER_169_1823", "FILLER_169_1825", "FILLER_169_1827", "FILLER_169_1829", "FILLER_169_1831", "FILLER_169_1833", "FILLER_169_1852", "FILLER_169_1854", "FILLER_169_1856", "FILLER_169_1858", "FILLER_169_208", "FILLER_169_210", "FILLER_169_212", "FILLER_169_214", "FILLER_169_216", "FILLER_169_2226", "FILLER_169_2228", "FILLER_169_2230", "FILLER_169_2232", "FILLER_169_2234", "FILLER_169_2236", "FILLER_169_2238", "FILLER_169_2240", "FILLER_169_2242", "FILLER_169_2244", "FILLER_169_2246", "FILLER_169_2248", "FILLER_169_2250", "FILLER_169_614", "FILLER_169_616", "FILLER_169_618", "FILLER_169_620", "FILLER_169_622", "FILLER_169_624", "FILLER_169_626", "FILLER_169_645", "FILLER_169_647", "FILLER_169_649", "FILLER_169_651", "FILLER_170_1053", "FILLER_170_1055", "FILLER_170_1057", "FILLER_170_1059", "FILLER_170_1061", "FILLER_170_1413", "FILLER_170_1415", "FILLER_170_1417", "FILLER_170_1419", "FILLER_170_1421", "FILLER_170_1464", "FILLER_170_1466", "FILLER_170_1468", "FILLER_170_202", "FILLER_170_204", "FILLER_170_206", "FILLER_170_2238", "FILLER_170_2240", "FILLER_170_2270", "FILLER_170_2272", "FILLER_170_2274", "FILLER_170_2276", "FILLER_170_2278", "FILLER_170_2280", "FILLER_170_2650", "FILLER_170_2652", "FILLER_170_2654", "FILLER_170_2656", "FILLER_170_607", "FILLER_170_609", "FILLER_170_611", "FILLER_170_613", "FILLER_170_615", "FILLER_170_617", "FILLER_170_619", "FILLER_170_621", "FILLER_170_623", "FILLER_170_625", "FILLER_170_627", "FILLER_170_629", "FILLER_170_631", "FILLER_170_642", "FILLER_170_644", "FILLER_170_646", "FILLER_170_648", "FILLER_170_650", "FILLER_170_652", "FILLER_170_654", "FILLER_171_1852", "FILLER_171_1854", "FILLER_171_1856", "FILLER_171_1858", "FILLER_171_2650", "FILLER_171_2652", "FILLER_171_2654", "FILLER_171_2656", "FILLER_171_2658", "FILLER_171_2660", "FILLER_171_2662", "FILLER_172_1016", "FILLER_172_1018", "FILLER_172_1031", "FILLER_172_1033", "FILLER_172_1420", "FILLER_172_1422", "FILLER_172_1424", "FILLER_172_1426", "FILLER_172_1428", "FILLER_172_2257", "FILLER_172_2259", "FILLER_172_2661", "FILLER_172_2663", "FILLER_172_2665", "FILLER_172_2667", "FILLER_172_2669", "FILLER_172_2683", "FILLER_172_2685", "FILLER_172_2687", "FILLER_172_2689", "FILLER_172_2691", "FILLER_172_2693", "FILLER_172_2695", "FILLER_172_2697", "FILLER_172_2699", "FILLER_172_2701", "FILLER_172_2703", "FILLER_172_2705", "FILLER_172_2707", "FILLER_173_1032", "FILLER_173_1034", "FILLER_173_1036", "FILLER_173_1038", "FILLER_173_1040", "FILLER_173_1042", "FILLER_173_1044", "FILLER_173_210", "FILLER_173_212", "FILLER_173_214", "FILLER_174_1042", "FILLER_174_1044", "FILLER_174_1046", "FILLER_174_1048", "FILLER_174_1050", "FILLER_174_1052", "FILLER_174_1054", "FILLER_174_1056", "FILLER_174_1058", "FILLER_174_1060", "FILLER_174_1062", "FILLER_174_1064", "FILLER_174_1066", "FILLER_174_1853", "FILLER_174_1855", "FILLER_174_2314", "FILLER_174_2316", "FILLER_174_2318", "FILLER_174_2320", "FILLER_174_2322", "FILLER_174_2324", "FILLER_174_2326", "FILLER_174_2328", "FILLER_174_2330", "FILLER_174_2332", "FILLER_174_2334", "FILLER_174_2336", "FILLER_174_2338", "FILLER_174_618", "FILLER_174_620", "FILLER_174_622", "FILLER_174_624", "FILLER_174_626", "FILLER_174_628", "FILLER_174_630", "FILLER_174_632", "FILLER_174_634", "FILLER_174_636", "FILLER_174_638", "FILLER_174_640", "FILLER_174_642", "FILLER_177_2647", "FILLER_177_2649", "FILLER_177_2651", "FILLER_177_2653", "FILLER_177_2655", "FILLER_177_2657", "FILLER_177_2659", "FILLER_177_2661", "FILLER_177_2663", "FILLER_177_2665", "FILLER_177_2667", "FILLER_177_2669", "FILLER_177_2671", "FILLER_178_209", "FILLER_178_211", "FILLER_178_213", "FILLER_178_215", "FILLER_178_217", "FILLER_178_219", "FILLER_178_221", "FILLER_178_223", "FILLER_178_225", "FILLER_178_227", "FILLER_178_229", "FILLER_178_231", "FILLER_178_233", "FILLER_179_1440", "FILLER_179_1442", "FILLER_179_1444", "FILLER_179_1446", "FILLER_179_1448", "FILLER_179_1450", "FILLER_179_1452", "FILLER_179_1454", "FILLER_179_1456", "FILLER_179_1458", "FILLER_179_1460", "FILLER_179_1462", "FILLER_179_1464", "FILLER_240_217", "FILLER_240_219", "FILLER_240_221", "FILLER_240_223", "FILLER_240_225", "FILLER_240_227", "FILLER_240_229", "FILLER_240_231", "FILLER_240_233", "FILLER_240_235", "FILLER_240_237", "FILLER_240_239", "FILLER_240_241", "FILLER_241_646", "FILLER_241_648", "FILLER_241_650", "FILLER_241_652", "FILLER_241_654", "FILLER_241_656", "FILLER_241_658", "FILLER_241_660", "FILLER_241_662", "FILLER_241_664", "FILLER_241_666", "FILLER_241_668", "FILLER_241_670", "FILLER_246_1031", "FILLER_246_1033", "FILLER_246_1035", "FILLER_246_1037", "FILLER_246_1039", "FILLER_246_1420", "FILLER_246_1422", "FILLER_246_1424", "FILLER_246_1426", "FILLER_246_1428", "FILLER_246_1430", "FILLER_246_1432", "FILLER_246_1434", "FILLER_246_1436", "FILLER_246_1438", "FILLER_246_1440", "FILLER_246_1442", "FILLER_246_1444", "FILLER_247_1036", "FILLER_247_1038", "FILLER_248_1038", "FILLER_248_1040", "FILLER_248_1855", "FILLER_248_1857", "FILLER_248_2243", "FILLER_248_2245", "FILLER_248_2255", "FILLER_248_2257", "FILLER_248_2259", "FILLER_248_2261", "FILLER_248_2263", "FILLER_248_2265", "FILLER_248_2267", "FILLER_248_2269", "FILLER_248_2271", "FILLER_248_2273", "FILLER_248_2275", "FILLER_248_2277", "FILLER_248_2279", "FILLER_248_2671", "FILLER_248_2673", "FILLER_249_1855", "FILLER_249_1857", "FILLER_249_1859", "FILLER_249_1861", "FILLER_249_1863", "FILLER_249_1865", "FILLER_249_1867", "FILLER_249_1869", "FILLER_249_1871", "FILLER_249_1873", "FILLER_249_1875", "FILLER_249_1877", "FILLER_249_1879", "FILLER_249_219", "FILLER_249_221", "FILLER_249_223", "FILLER_249_225", "FILLER_249_2258", "FILLER_249_2260", "FILLER_249_227", "FILLER_249_229", "FILLER_249_231", "FILLER_249_233", "FILLER_249_628", "FILLER_249_630", "FILLER_250_1037", "FILLER_250_1039", "FILLER_250_1053", "FILLER_250_1055", "FILLER_250_1422", "FILLER_250_1424", "FILLER_250_1426", "FILLER_250_1428", "FILLER_250_1430", "FILLER_250_1432", "FILLER_250_1434", "FILLER_250_1436", "FILLER_250_1438", "FILLER_250_1832", "FILLER_250_1834", "FILLER_250_1873", "FILLER_250_1875", "FILLER_250_1877", "FILLER_250_1879", "FILLER_250_1881", "FILLER_250_1883", "FILLER_250_1885", "FILLER_250_1887", "FILLER_250_1889", "FILLER_250_1891", "FILLER_250_1893", "FILLER_250_1895", "FILLER_250_1897", "FILLER_250_2238", "FILLER_250_2240", "FILLER_250_232", "FILLER_250_234", "FILLER_250_628", "FILLER_250_630", "FILLER_250_632", "FILLER_250_634", "FILLER_250_636", "FILLER_250_638", "FILLER_251_1015", "FILLER_251_1017", "FILLER_251_1019", "FILLER_251_1035", "FILLER_251_1037", "FILLER_251_1039", "FILLER_251_1041", "FILLER_251_1043", "FILLER_251_1461", "FILLER_251_1463", "FILLER_251_1465", "FILLER_251_1467", "FILLER_251_1837", "FILLER_251_1839", "FILLER_251_1841", "FILLER_251_1843", "FILLER_251_1845", "FILLER_251_2230", "FILLER_251_2232", "FILLER_251_2234", "FILLER_251_2236", "FILLER_251_2238", "FILLER_251_2626", "FILLER_251_2628", "FILLER_251_2630", "FILLER_251_2632", "FILLER_251_2634", "FILLER_251_2636", "FILLER_251_2638", "FILLER_251_2640", "FILLER_251_2642", "FILLER_251_2644", "FILLER_251_2646", "FILLER_251_2648", "FILLER_251_2650", "FILLER_251_2652", "FILLER_251_2654", "FILLER_251_2656", "FILLER_251_2658", "FILLER_251_2660", "FILLER_251_2662", "FILLER_251_2664", "FILLER_251_2666", "FILLER_251_2668", "FILLER_251_2686", "FILLER_251_2688", "FILLER_251_2690", "FILLER_251_631", "FILLER_251_633", "FILLER_251_635", "FILLER_251_637", "FILLER_251_639", "FILLER_251_641", "FILLER_252_1018", "FILLER_252_1020", "FILLER_252_1022", "FILLER_252_1024", "FILLER_252_1026", "FILLER_252_1028", "FILLER_252_1030", "FILLER_252_1032", "FILLER_252_1034", "FILLER_252_1036", "FILLER_252_1038", "FILLER_252_1040", "FILLER_252_1042", "FILLER_252_1841", "FILLER_252_1843", "FILLER_252_1845", "FILLER_252_1847", "FILLER_252_1849", "FILLER_252_1851", "FILLER_252_1853", "FILLER_252_200", "FILLER_252_202", "FILLER_252_204", "FILLER_252_206", "FILLER_252_208", "FILLER_252_210", "FILLER_252_2243", "FILLER_252_2245", "FILLER_252_2247", "FILLER_252_2249", "FILLER_252_2251", "FILLER_252_2253", "FILLER_252_2255", "FILLER_252_2257", "FILLER_252_2259", "FILLER_252_2261", "FILLER_252_2263", "FILLER_252_2265", "FILLER_252_2267", "FILLER_252_2269", "FILLER_252_2271", "FILLER_252_2273", "FILLER_252_2275", "FILLER_252_2647", "FILLER_252_2649", "FILLER_252_2651", "FILLER_252_2653", "FILLER_252_2655", "FILLER_252_2657", "FILLER_252_2659", "FILLER_252_2661", "FILLER_252_2663", "FILLER_252_2665", "FILLER_252_2667", "FILLER_252_2669", "FILLER_252_2671", "FILLER_252_2673", "FILLER_252_2675", "FILLER_252_2677", "FILLER_252_2679", "FILLER_252_627", "FILLER_252_629", "FILLER_252_631", "FILLER_253_1429", "FILLER_253_1431", "FILLER_253_1433", "FILLER_253_1861", "FILLER_253_1863", "FILLER_253_1865", "FILLER_253_221", "FILLER_253_223", "FILLER_253_2243", "FILLER_253_2245", "FILLER_253_2247", "FILLER_253_2249", "FILLER_253_225", "FILLER_253_2251", "FILLER_253_2263", "FILLER_253_2265", "FILLER_253_227", "FILLER_253_229", "FILLER_253_543", "FILLER_253_545", "FILLER_253_547", "FILLER_253_549", "FILLER_253_551", "FILLER_253_553", "FILLER_253_555", "FILLER_253_557", "FILLER_253_559", "FILLER_253_561", "FILLER_253_563", "FILLER_253_565", "FILLER_253_567", "FILLER_253_623", "FILLER_253_625", "FILLER_253_627", "FILLER_253_629", "FILLER_253_631", "FILLER_254_1039", "FILLER_254_1041", "FILLER_254_1427", "FILLER_254_1429", "FILLER_254_1447", "FILLER_254_1449", "FILLER_254_1451", "FILLER_254_1453", "FILLER_254_1853", "FILLER_254_1855", "FILLER_255_1852", "FILLER_255_1854", "FILLER_256_2659", "FILLER_256_2661", "FILLER_258_1001", "FILLER_258_1003", "FILLER_258_1005", "FILLER_258_1007", "FILLER_258_1009", "FILLER_258_1011", "FILLER_258_1013", "FILLER_258_1015", "FILLER_258_1017", "FILLER_258_1019", "FILLER_258_1021", "FILLER_258_1427", "FILLER_258_1429", "FILLER_258_1431", "FILLER_258_1433", "FILLER_258_1435", "FILLER_258_1437", "FILLER_258_1439", "FILLER_258_1441", "FILLER_258_1443", "FILLER_258_1445", "FILLER_258_1447", "FILLER_258_1449", "FILLER_258_1451", "FILLER_258_997", "FILLER_258_999", "FILLER_262_214", "FILLER_262_216", "FILLER_262_218", "FILLER_262_220", "FILLER_262_222", "FILLER_262_224", "FILLER_262_226", "FILLER_262_228", "FILLER_262_230", "FILLER_262_232", "FILLER_262_234", "FILLER_262_236", "FILLER_262_238"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bcjr_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcjr_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bcjr_part/capture.sdc"]

# partition port budgets: every port is registered on both sides
[[timing.port]]
name = "*"
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are substituted after the floorplan and stitched into chains after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the test_mode pin of the partition port list, but nothing in it depends on test mode: scan_en alone holds the SRAM enables off and forces the clock gate on in shift"
