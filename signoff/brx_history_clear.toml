include = ["signoff/brx.limits.toml", "signoff/crossings.toml"]
name = "brx_history_clear"
design = "eco/design.json"

# the equiv check compares the ECO's netlist with the patched rtl resynthesized
[files]
synth = "build/flow/brx_history_clear/synth.v"
odb = "build/flow/brx_history_clear/final.odb"
gds = "build/flow/brx_history_clear/final.gds"

[frozen]
start = "build/flow/brx/final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the history clear changes the logic of the 1.0 layout, so its netlist changes and the rest of the layout must not"
# The fan-in cones of the registers in eco/cone_registers.txt are copied from the
# resynthesized patched rtl, and the 729 gates of the old cones that then drive nothing are
# removed. The list below is written by scripts/frozen_except.py from eco/cone.tcl's report
# reports/cone_copy.txt. The check compares no fill cells, and a name that matches no change
# fails, so fill is not listed.
except = [
    "_108644_", "_108641_", "_108637_", "_108630_", "_108622_", "_108619_", "_108615_", "_108605_",
    "_108598_", "_108594_", "_108584_", "_114656_", "_108642_", "_108643_", "_108639_", "_108640_",
    "_108635_", "_108636_", "_108627_", "_108628_", "_108629_", "_108620_", "_108621_", "_108617_",
    "_108618_", "_108611_", "_108612_", "_108614_", "_108602_", "_108603_", "_108604_", "_108595_",
    "_108596_", "_108597_", "_108593_", "_108582_", "_108583_", "_114653_", "_114655_", "_108638_",
    "_108634_", "_108626_", "_108616_", "_108610_", "_108609_", "_108600_", "_108601_", "_108591_",
    "_108592_", "_108581_", "_114650_", "_114652_", "_108631_", "_108633_", "_108624_", "_108625_",
    "_108608_", "_108599_", "_108590_", "_108589_", "_108147_", "_108569_", "_108580_", "_114647_",
    "_114649_", "_114651_", "_108632_", "_108623_", "_108607_", "_108587_", "_108588_", "_108146_",
    "_108568_", "_108579_", "_107958_", "_108014_", "_108148_", "_114648_", "_108606_", "_108573_",
    "_108578_", "_108586_", "_108431_", "_108558_", "_108145_", "_108567_", "_107957_", "_108007_",
    "_108013_", "_108004_", "_108012_", "_108572_", "_108430_", "_108575_", "_108577_", "_108363_",
    "_108556_", "_108557_", "_108144_", "_108560_", "_108565_", "_108566_", "_107937_", "_108006_",
    "_108011_", "_108570_", "_108571_", "_108396_", "_108424_", "_108429_", "_108574_", "_108394_",
    "_108576_", "_108296_", "_108362_", "_108447_", "_108448_", "_108555_", "_108137_", "_108143_",
    "_108559_", "_108561_", "_108564_", "_108039_", "_108038_", "_107924_", "_108005_", "_108010_",
    "_108352_", "_108361_", "_108395_", "_108411_", "_108423_", "_108428_", "_108425_", "_108393_",
    "_108409_", "_108422_", "_108295_", "_108350_", "_108358_", "_108551_", "_108552_", "_108554_",
    "_108098_", "_108097_", "_108142_", "_108562_", "_108563_", "_108003_", "_108002_", "_108016_",
    "_107918_", "_107923_", "_107980_", "_108009_", "_107956_", "_108351_", "_108359_", "_108360_",
    "_108392_", "_108365_", "_108410_", "_108420_", "_108427_", "_108397_", "_108398_", "_108408_",
    "_108421_", "_108292_", "_108294_", "_108343_", "_108349_", "_108355_", "_108357_", "_108499_",
    "_108536_", "_108547_", "_108550_", "_108460_", "_108458_", "_108537_", "_108553_", "_108094_",
    "_108095_", "_108140_", "_108141_", "_108136_", "_108135_", "_108133_", "_108015_", "_107916_",
    "_107917_", "_107978_", "_107979_", "_108008_", "_107936_", "_107939_", "_108391_", "_108364_",
    "_108414_", "_108419_", "_108426_", "_108389_", "_108342_", "_108304_", "_108290_", "_108291_",
    "_108293_", "_108348_", "_108353_", "_108354_", "_108356_", "_108486_", "_108498_", "_108530_",
    "_108533_", "_108534_", "_108535_", "_108544_", "_108548_", "_108549_", "_108459_", "_108456_",
    "_108457_", "_108455_", "_108543_", "_108546_", "_108066_", "_108139_", "_108063_", "_108065_",
    "_108096_", "_108134_", "_108132_", "_108001_", "_107982_", "_107977_", "_107976_", "_107974_",
    "_107935_", "_107934_", "_108390_", "_108131_", "_108127_", "_108412_", "_108413_", "_108418_",
    "_108388_", "_108333_", "_108341_", "_108258_", "_108289_", "_108226_", "_108255_", "_108347_",
    "_108288_", "_108259_", "_108287_", "_108262_", "_108345_", "_108346_", "_108485_", "_108495_",
    "_108497_", "_108522_", "_108529_", "_108528_", "_108531_", "_108532_", "_108494_", "_108542_",
    "_108474_", "_108446_", "_108435_", "_108454_", "_108453_", "_108545_", "_108037_", "_108138_",
    "_108064_", "_108093_", "_108092_", "_108087_", "_107981_", "_107955_", "_107975_", "_107973_",
    "_107920_", "_108387_", "_108386_", "_108130_", "_108126_", "_108407_", "_108406_", "_108399_",
    "_108415_", "_108417_", "_108312_", "_108332_", "_108340_", "_108256_", "_108257_", "_108225_",
    "_108254_", "_108267_", "_108286_", "_108260_", "_108261_", "_108344_", "_108268_", "_108285_",
    "_108496_", "_108520_", "_108521_", "_108525_", "_108526_", "_108527_", "_108493_", "_108492_",
    "_108539_", "_108541_", "_108473_", "_108438_", "_108445_", "_108444_", "_108452_", "_108036_",
    "_108035_", "_108031_", "_108091_", "_107972_", "_107954_", "_107953_", "_107942_", "_107919_",
    "_108122_", "_108125_", "_108385_", "_108129_", "_108402_", "_108405_", "_108324_", "_108331_",
    "_108403_", "_108404_", "_108416_", "_108310_", "_108311_", "_108339_", "_108253_", "_108228_",
    "place4423", "_108249_", "_108223_", "_108224_", "_108263_", "_108266_", "_108248_", "_108232_",
    "_108247_", "_108335_", "_108337_", "_108472_", "_108470_", "_108500_", "_108504_", "_108519_",
    "_108524_", "place4632", "_108488_", "_108491_", "_108538_", "_108540_", "_108436_", "_108437_",
    "_108443_", "_108451_", "_108034_", "_108030_", "_108090_", "_107971_", "_107945_", "_107952_",
    "_107941_", "_108123_", "_108124_", "_108382_", "_108384_", "_108128_", "_108085_", "_108400_",
    "_108401_", "_108315_", "_108322_", "_108323_", "_108330_", "_108329_", "_108328_", "_108378_",
    "_108380_", "_108309_", "_108308_", "_108303_", "_108338_", "_108252_", "_108220_", "_108222_",
    "_108192_", "_108264_", "_108265_", "_108245_", "_108229_", "_108231_", "_108246_", "_108334_",
    "_108336_", "_108471_", "_108468_", "_108469_", "_108512_", "_108517_", "_108518_", "_108487_",
    "_108523_", "_108489_", "_108490_", "_108479_", "_108484_", "_108482_", "_108449_", "_108450_",
    "_108434_", "_108433_", "_108033_", "_108026_", "_108029_", "_108089_", "_108060_", "_107951_",
    "_107944_", "_107940_", "_107938_", "_108121_", "_108120_", "_108115_", "_108383_", "_108086_",
    "_108079_", "_108084_", "_108314_", "_108307_", "_108316_", "_108321_", "_108320_", "_108319_",
    "_108327_", "_108371_", "_108377_", "_108376_", "_108379_", "_108114_", "_108302_", "_108301_",
    "_108088_", "_108157_", "_108191_", "_108251_", "place4326", "_108221_", "_108227_", "_108242_",
    "_108244_", "_108230_", "_108284_", "_108275_", "_108464_", "_108467_", "_108463_", "_108466_",
    "_108516_", "_108511_", "_108510_", "_108503_", "_108462_", "_108477_", "_108478_", "_108483_",
    "_108481_", "_108432_", "_108032_", "_107999_", "_108028_", "_108062_", "_108043_", "_108059_",
    "_107943_", "_107933_", "_108119_", "_108381_", "_108083_", "_108313_", "_108305_", "_108306_",
    "_108318_", "_108369_", "_108370_", "_108375_", "_108326_", "_108113_", "_108108_", "_108299_",
    "_108300_", "_108061_", "_108156_", "_108190_", "_108250_", "_108219_", "_108154_", "_108243_",
    "_108282_", "_108283_", "_108274_", "_108515_", "_108509_", "_108508_", "_108501_", "_108502_",
    "_108461_", "_108476_", "_108475_", "_108442_", "_108480_", "_108000_", "_107996_", "_107998_",
    "_107995_", "_108027_", "_108042_", "_108058_", "_107930_", "_107932_", "_108118_", "place4683",
    "_108082_", "_108368_", "_108366_", "_108367_", "_108374_", "_108325_", "_108107_", "_108106_",
    "_108298_", "_108297_", "_108155_", "_108189_", "_108175_", "_108202_", "_108218_", "_108216_",
    "_108240_", "_108241_", "_108276_", "_108281_", "_108272_", "_108273_", "_108513_", "_108514_",
    "_108506_", "_108507_", "_108441_", "_108465_", "_108174_", "_107990_", "_107970_", "_107997_",
    "_107992_", "_107993_", "_107994_", "_108025_", "_108041_", "_107929_", "_107928_", "_107931_",
    "_107922_", "_108116_", "_108117_", "_108078_", "_108080_", "_108081_", "_108373_", "_108105_",
    "_108099_", "_108112_", "_108186_", "_108188_", "_108193_", "_108201_", "_108217_", "_108215_",
    "_108239_", "_108237_", "_108238_", "_108280_", "_108271_", "_108269_", "_108270_", "_108505_",
    "_108439_", "_108440_", "_107983_", "_107989_", "_107969_", "_107968_", "_107962_", "_107991_",
    "_108040_", "_107927_", "_107921_", "_108076_", "_108075_", "_108077_", "_108073_", "_108056_",
    "_108057_", "_108050_", "_108372_", "_108104_", "_108103_", "_108109_", "_108111_", "_108187_",
    "_108199_", "_108200_", "_108214_", "_108210_", "_108236_", "_108234_", "_108235_", "_108278_",
    "_108279_", "_108180_", "_108206_", "_107967_", "_107961_", "_107950_", "_108024_", "_108023_",
    "_108074_", "_108072_", "_108067_", "_108054_", "_108055_", "_108049_", "_108044_", "_108102_",
    "_108110_", "_108184_", "_108185_", "_108196_", "_108198_", "_108195_", "_108194_", "_108197_",
    "_108213_", "_108209_", "_108179_", "_108205_", "_108182_", "_107966_", "_107965_", "_107959_",
    "_107960_", "_107948_", "_107949_", "_108022_", "_108017_", "_108071_", "_108070_", "_108048_",
    "_108053_", "_108051_", "_108052_", "_108047_", "_108021_", "_108100_", "_108183_", "_108149_",
    "_108178_", "_108211_", "_108212_", "_108208_", "_108176_", "_108181_", "_107964_", "_107946_",
    "_108020_", "_107988_", "_108069_", "_108046_", "_107925_", "_108019_", "_108177_", "_108171_",
    "_108170_", "_108173_", "_108207_", "_107986_", "_107987_", "_108153_", "_108169_", "_108172_",
    "_108166_", "_108204_", "_107984_", "_108150_", "_108152_", "_108168_", "_108163_", "_108165_",
    "_108203_", "_108151_", "_108158_", "_108164_", "_108167_", "_108162_", "_108160_", "_108161_",
    "_108159_"
]

# the whole eco's count against the 1.0 database
# Each bound is the sum of what the stages print (run 24). Added: 80 clear gates and two
# start buffers (eco/place.tcl), 792 cells of the copied cones and 42 repair buffers
# (eco/cone.tcl), and 29 + 2 diodes in two rounds (eco/antenna.tcl): 947. Removed: the old
# cones' 729 gates. Rerouted: at most the nets whose wires the stages take up, 504 by
# eco/place.tcl, 1,149 in the cones' region and 1,498 of new, changed and neighbouring cells
# by eco/cone.tcl, and 2,023 and 18 by the antenna stage's two rounds: 5,192, counting a net
# again for each stage that takes it up. On run 24's candidate the check gave 916 added (it
# counts none of the diodes), 729 removed and 2,739 rerouted.
[[goal]]
figure = "cells_added"
max = 947

[[goal]]
figure = "cells_removed"
max = 729

[[goal]]
figure = "nets_rerouted"
max = 5192

# the two-state bench cannot see the clear, because earlier_valid masks the history
[[fault]]
name = "history_clear_dropped"
patch = "tests/faults/history_clear_dropped.patch"
build = "make eco-synth"
command = "env NETLIST=build/flow/brx_history_clear/synth.v SIM=build/sim-fault scripts/four_state_check.sh"
says = "FOURSTATE FAIL"

# the run-time LEFs add the antenna gate area that the kit's LEFs leave out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/brx/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/brx/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns, which no sky130hd driver meets; its tables are flat, so the SDC's 1.0 ns limit holds them"

# scan ports in the functional modes, with the shift mode's 40% outside against the clock of
# their chain
[[timing.port]]
name = "scan_in*"
modes = ["wideband", "narrowband"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["wideband", "narrowband"]
output_pct = [0, 40]

[[mode]]
name = "wideband"
sdc = ["constraints/brx_wideband.sdc"]

[[mode]]
name = "narrowband"
sdc = ["constraints/brx_narrowband.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement"

# AXI4-Lite ports that the protocol leaves fixed
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is ignored"
