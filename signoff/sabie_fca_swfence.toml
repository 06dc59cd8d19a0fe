# Release 1.1: the functional ECO swfence on release 1.0's final database
include = "signoff/sabie_fca.limits.toml"
design = "eco/swfence/design.json"

# A flat 90,000-cell block: every tool gets four times its usual time-out
patience = 4

# The layout after the functional ECO, and the patched RTL's synthesis
[vars]
variant = "swfence"

[files]
synth = "build/flow/results/asap7/sabie_fca/swfence/1_2_yosys.v"
odb = "build/flow/results/asap7/sabie_fca/$variant/6_final.odb"
gds = "build/flow/results/asap7/sabie_fca/$variant/6_final.gds"

# The ECO: release 1.0's final database is the start. The names under except
# are, in this order, the gates that the patch removes, the registers that it
# adds, the registers that move to another clock, and the clock gates that it
# adds with their buffers. The list and the goals below are generated from the
# patch's summary and listing by flow/scripts/frozen_table.py (make
# swfence-frozen).
[frozen]
start = "build/flow/results/asap7/sabie_fca/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_149759_", "input1602", "_149103_", "place16614", "input1601", "place16082", "_149102_", "input1600", "_149751_",
  "_149750_", "_149749_", "_149748_", "_149747_", "_149757_", "_149756_", "_149733_", "_149732_", "_149731_",
  "_116115_", "_116114_", "_116119_", "_116118_", "_116122_", "_116121_", "_116126_", "_116125_", "_116129_",
  "_116128_", "_116134_", "_116133_", "_116137_", "_116136_", "_116140_", "_116139_", "_116143_", "_116142_",
  "_149728_", "_149727_", "_116095_", "_116094_", "_116099_", "_116098_", "_116102_", "_116101_", "_116107_",
  "_116106_", "_116111_", "_116110_", "place12983", "_116145_", "_116144_", "_149742_", "_149741_", "_149735_",
  "_084252_", "_149755_", "_149754_", "_149734_", "_148436_", "_148435_", "_148444_", "_148443_", "_148446_",
  "_148445_", "_148449_", "_148448_", "_148451_", "_148450_", "_148453_", "_148452_", "_148455_", "_148454_",
  "_147154_", "_147153_", "_147166_", "_147165_", "_148461_", "_148460_", "_147168_", "_147167_", "_147226_",
  "_147225_", "_147228_", "_147227_", "_147232_", "_147231_", "_147255_", "_147254_", "_147286_", "_147285_",
  "_147292_", "_147291_", "_147315_", "_147314_", "_147499_", "_147498_", "_147501_", "_147500_", "_148484_",
  "_148483_", "_147522_", "_147521_", "_148171_", "_148170_", "_148197_", "_148196_", "_148199_", "_148198_",
  "_148201_", "_148200_", "_148203_", "_148202_", "_148206_", "_148205_", "_148208_", "_148207_", "_148212_",
  "_148211_", "_148214_", "_148213_", "place15749", "_148733_", "_148732_", "_149746_", "_149745_", "_149744_",
  "_149736_", "_149240_", "_149239_", "_146995_", "_146994_", "_146993_", "_146992_", "_140036_", "_140035_",
  "_140034_", "_140033_", "_140012_", "_140043_", "_140042_", "_140041_", "_140040_", "_140031_", "_140029_",
  "_140028_", "_140026_", "_140025_", "_140024_", "_140023_", "_140039_", "_140037_", "_140022_", "_140020_",
  "_140027_", "_146777_", "_146776_", "_141244_", "_141242_", "_149538_", "_149537_", "_118660_", "_118659_",
  "_118015_", "_118097_", "_118178_", "_118259_", "_118341_", "_118340_", "_118327_", "_118312_", "_118311_",
  "_118310_", "_118309_", "_118308_", "_118307_", "_118303_", "_118301_", "_118300_", "_118299_", "_118298_",
  "_118294_", "_118292_", "_118291_", "_118278_", "_118276_", "_118275_", "_118274_", "_118273_", "_118272_",
  "_118270_", "_118269_", "_118268_", "_118267_", "_118266_", "_118262_", "_118260_", "_118423_", "_118506_",
  "_149594_", "_116294_", "_149687_", "_116366_", "_116365_", "_116364_", "_116362_", "_116360_", "_116359_",
  "_116354_", "_116350_", "_116424_", "_116376_", "_116375_", "_116374_", "_116373_", "_116369_", "_116367_",
  "_116478_", "_116436_", "_116435_", "_116434_", "_116427_", "_116425_", "_116598_", "_116597_", "_116596_",
  "_116582_", "_116580_", "_116579_", "_116575_", "_116574_", "_116572_", "_116566_", "_116539_", "_116526_",
  "_116525_", "_116507_", "_116504_", "_116502_", "_116501_", "_116499_", "_116497_", "_116494_", "_116493_",
  "_116491_", "_116490_", "_116483_", "_116479_", "_116684_", "_116683_", "_116682_", "_116660_", "_116659_",
  "_116658_", "_116657_", "_116656_", "_116655_", "_116654_", "_116650_", "_116648_", "_116632_", "_116631_",
  "_116618_", "_116617_", "_116615_", "_116614_", "_116612_", "_116611_", "_116609_", "_116608_", "_116606_",
  "_116602_", "_116599_", "_116766_", "_116765_", "_116764_", "_116754_", "_116753_", "_116752_", "_116750_",
  "_116749_", "_116748_", "_116744_", "_116728_", "_116715_", "_116714_", "_116700_", "_116699_", "_116698_",
  "_116697_", "_116696_", "_116695_", "_116694_", "_116693_", "_116691_", "_116687_", "_116685_", "_116855_",
  "_116854_", "_116853_", "_116831_", "_116830_", "_116829_", "_116828_", "_116827_", "_116826_", "_116822_",
  "_116811_", "_116798_", "_116797_", "_116782_", "_116781_", "_116780_", "_116779_", "_116778_", "_116776_",
  "_116775_", "_116774_", "_116773_", "_116769_", "_116767_", "_116952_", "_116951_", "_116950_", "_116937_",
  "_116917_", "_116915_", "_116914_", "_116913_", "_116912_", "_116911_", "_116910_", "_116906_", "_116904_",
  "_116903_", "_116885_", "_116883_", "_116881_", "_116880_", "_116878_", "_116877_", "_116875_", "_116874_",
  "_116873_", "_116868_", "_116865_", "_116864_", "_116863_", "_116862_", "_116858_", "_116856_", "_117042_",
  "_117023_", "_117010_", "_117009_", "_117008_", "_116984_", "_116983_", "_116982_", "_116981_", "_116980_",
  "_116979_", "_116978_", "_117130_", "_117129_", "_117128_", "_117108_", "_117107_", "_117106_", "_117104_",
  "_117103_", "_117102_", "_117098_", "_117096_", "_117095_", "_117094_", "_117093_", "_117092_", "_117089_",
  "_117088_", "_117084_", "_117082_", "_117081_", "_117080_", "_117079_", "_117075_", "_117073_", "_117072_",
  "_117071_", "_117069_", "_117068_", "_117067_", "_117066_", "_117065_", "_117051_", "_117050_", "_117049_",
  "_117045_", "_117043_", "_115967_", "_115966_", "_115965_", "_115964_", "_115936_", "_115935_", "_115931_",
  "_115927_", "_115924_", "_115923_", "_115921_", "_115920_", "_115917_", "_115915_", "_115914_", "_115913_",
  "_115912_", "_115910_", "_115907_", "_115905_", "_115904_", "_115898_", "_115896_", "_115895_", "_115848_",
  "_115768_", "_115767_", "_115766_", "_115764_", "_115763_", "_115762_", "_117209_", "_117208_", "_117207_",
  "_117173_", "_117160_", "_117159_", "_117146_", "_117145_", "_117144_", "_117143_", "_117140_", "_117295_",
  "_117294_", "_117293_", "_117275_", "_117274_", "_117273_", "_117272_", "_117271_", "_117270_", "_117266_",
  "_117252_", "_117242_", "_117241_", "_117240_", "_117239_", "_117238_", "_117237_", "_117236_", "_117218_",
  "_117217_", "_117216_", "_117212_", "_117210_", "_117373_", "_117372_", "_117371_", "_117338_", "_117325_",
  "_117324_", "_117310_", "_117309_", "_117308_", "_117307_", "_117305_", "_117451_", "_117450_", "_117449_",
  "_117434_", "_117433_", "_117432_", "_117431_", "_117430_", "_117429_", "_117425_", "_117423_", "_117422_",
  "_117421_", "_117420_", "_117419_", "_117418_", "_117417_", "_117413_", "_117411_", "_117410_", "_117409_",
  "_117408_", "_117404_", "_117402_", "_117401_", "_117400_", "_117399_", "_117398_", "_117397_", "_117396_",
  "_117395_", "_117382_", "_117381_", "_117380_", "_117376_", "_117374_", "_117533_", "_117532_", "_117531_",
  "_117498_", "_117497_", "_117484_", "_117483_", "_117482_", "_117481_", "_117480_", "_117479_", "_117478_",
  "_117477_", "_117609_", "_117608_", "_117607_", "_117606_", "_117605_", "_117603_", "_117601_", "_117600_",
  "_117599_", "_117586_", "_117585_", "_117584_", "_117580_", "_117578_", "_117570_", "_117558_", "_117551_",
  "_117550_", "_117547_", "_117545_", "_117544_", "_117543_", "_117542_", "_117541_", "_117540_", "_117539_",
  "_117535_", "_117691_", "_117773_", "_117855_", "_117935_", "_149562_", "_149559_", "_149558_", "_141241_",
  "_141240_", "_141239_", "_141237_", "_141235_", "_119251_", "_119250_", "_119249_", "_119248_", "_119243_",
  "_149258_", "_149257_", "_149256_", "_119256_", "_119255_", "_119254_", "_084271_", "_119236_", "_119235_",
  "_149272_", "_149271_", "_149270_", "_119239_", "_119238_", "_119234_", "_119233_", "_119127_", "_119126_",
  "_149324_", "_149323_", "_143514_", "_119131_", "_119130_", "_119129_", "_119125_", "_119117_", "_149128_",
  "_149127_", "_149126_", "_145258_", "_145661_", "_145660_", "_145657_", "_145656_", "_145652_", "_145646_",
  "_145641_", "_145636_", "_145631_", "_145626_", "_145620_", "_145619_", "_145618_", "_145617_", "_145608_",
  "_145604_", "_145603_", "_145598_", "_145597_", "_145596_", "_145583_", "_145582_", "_145581_", "_145580_",
  "_145579_", "_145578_", "_145569_", "_145565_", "_145564_", "_145559_", "_145558_", "_145557_", "_145543_",
  "_145542_", "_145541_", "_145540_", "_145531_", "_145527_", "_145522_", "_145521_", "_145520_", "_145507_",
  "_145504_", "_145503_", "_145502_", "_145493_", "_145489_", "_145488_", "_145483_", "_145482_", "_145481_",
  "_145467_", "_145466_", "_145465_", "_145464_", "_145455_", "_145450_", "_145445_", "_145444_", "_145443_",
  "_145430_", "_145429_", "_145428_", "_145427_", "_145426_", "_145425_", "_145416_", "_145412_", "_145407_",
  "_145406_", "_145405_", "_145392_", "_146215_", "place12277", "rebuffer18752", "_146525_", "_146538_", "_146537_",
  "_146536_", "_146535_", "_130421_", "_130420_", "_130419_", "_130418_", "_130417_", "_130416_", "_130415_",
  "_145212_", "_145211_", "_145210_", "_145209_", "_145208_", "_145207_", "_145206_", "_145205_", "_145204_",
  "_145203_", "_145202_", "_145201_", "_145200_", "_145199_", "_145197_", "_145196_", "_145195_", "_145194_",
  "_145193_", "_145192_", "_145191_", "_145190_", "_145189_", "_145188_", "_145186_", "_145185_", "_145184_",
  "_145183_", "_145182_", "_145181_", "_145180_", "_145179_", "_145178_", "_145177_", "_145176_", "_145175_",
  "_145174_", "_145173_", "_145172_", "_145171_", "_145170_", "_145169_", "_145168_", "_145167_", "_145166_",
  "_145165_", "_145164_", "_145163_", "_145162_", "_145161_", "_145160_", "_145159_", "_145157_", "_145156_",
  "_145155_", "_145154_", "_145153_", "_145152_", "_145151_", "_145150_", "_145149_", "_145148_", "_145147_",
  "_145146_", "_145145_", "_145144_", "_145143_", "_145142_", "_145141_", "_145140_", "_145139_", "_145138_",
  "_145137_", "_145136_", "_145135_", "_145134_", "_145133_", "_145132_", "_145131_", "_145130_", "_145129_",
  "_145128_", "_145126_", "_145125_", "_145124_", "_145123_", "_145122_", "_145121_", "_145120_", "_145116_",
  "_145114_", "_145113_", "_145112_", "_145111_", "_145110_", "_145109_", "_145107_", "_145106_", "_145105_",
  "_145104_", "_145102_", "_145101_", "_145100_", "_145099_", "_145098_", "_145097_", "_145096_", "_145095_",
  "_145094_", "_145093_", "_145092_", "_145091_", "_145090_", "_145089_", "_145088_", "_145087_", "_145086_",
  "_145085_", "_145084_", "_145083_", "_145082_", "_145081_", "_145080_", "_145079_", "_145077_", "_145076_",
  "_145075_", "_145074_", "_145073_", "_145072_", "_145071_", "_145070_", "_145069_", "_145068_", "_145067_",
  "_145066_", "_145065_", "_145064_", "_145063_", "_145062_", "_145060_", "_145059_", "_145058_", "_145057_",
  "_145056_", "_145054_", "_145053_", "_145052_", "_145051_", "_145050_", "_145049_", "_145048_", "_145047_",
  "_145046_", "_145044_", "_145043_", "_145042_", "_145041_", "_145039_", "_145038_", "_145036_", "_145035_",
  "_145034_", "_145032_", "_145031_", "_145029_", "_147743_", "place15750", "hold17893", "_148160_", "_148161_",
  "_148162_", "_148165_", "_148168_", "_148169_", "_148173_", "_148138_", "_148137_", "_148136_", "_148135_",
  "_148134_", "_148133_", "_148129_", "_148124_", "_148119_", "_148114_", "_148109_", "_148108_", "_148097_",
  "_148096_", "_148095_", "_148086_", "_148082_", "_148077_", "_148076_", "_148075_", "_148062_", "_148061_",
  "_148060_", "_148059_", "_148058_", "_148054_", "_148049_", "_148044_", "_148039_", "_148034_", "_148029_",
  "_148022_", "_148021_", "_148020_", "_148011_", "_148007_", "_148002_", "_148001_", "_148000_", "_147987_",
  "_147986_", "_147985_", "_147984_", "_147983_", "_147979_", "_147974_", "_147969_", "_147963_", "_147958_",
  "_147953_", "_147948_", "_147911_", "_147908_", "_147907_", "_147906_", "_147897_", "_147893_", "_147888_",
  "_147887_", "_147886_", "_147867_", "_147866_", "_147853_", "_147836_", "_147819_", "_147802_", "_147785_",
  "_147766_", "_148789_", "_148788_", "_148787_", "place12297", "rebuffer18962", "place12298", "_148786_",
  "_148946_", "_148959_", "_148958_", "_148957_", "_148956_", "_148955_", "_120785_", "_120784_", "_120783_",
  "_147726_", "_147725_", "_147724_", "_147723_", "_147722_", "_147721_", "_147720_", "_147718_", "_147717_",
  "_147716_", "_147715_", "_147714_", "_147713_", "_147712_", "_147711_", "_147710_", "_147709_", "_147708_",
  "_147707_", "_147706_", "_147705_", "_147704_", "_147703_", "_147702_", "_147701_", "_147700_", "_147699_",
  "_147698_", "_147697_", "_147696_", "_147695_", "_147694_", "_147693_", "_147692_", "_147691_", "_147690_",
  "_147689_", "_147688_", "_147687_", "_147686_", "_147685_", "_147684_", "_147683_", "_147682_", "_147681_",
  "_147680_", "_147679_", "_147678_", "_147677_", "_147676_", "_147675_", "_147674_", "_147673_", "_147672_",
  "_147670_", "_147669_", "_147668_", "_147667_", "_147666_", "_147665_", "_147663_", "_147662_", "_147661_",
  "_147660_", "_147659_", "_147658_", "_147657_", "_147656_", "_147654_", "_147653_", "_147652_", "_147651_",
  "_147650_", "_147648_", "_147647_", "_147646_", "_147645_", "_147644_", "_147643_", "_147642_", "_147641_",
  "_147640_", "_147639_", "_147638_", "_147637_", "_147636_", "_147635_", "_147634_", "_147632_", "_147631_",
  "_147630_", "_147629_", "_147628_", "_147627_", "_147626_", "_147625_", "_147624_", "_147623_", "_147622_",
  "_147621_", "_147620_", "_147619_", "_147618_", "_147617_", "_147615_", "_147614_", "_147613_", "_147612_",
  "_147611_", "_147610_", "_147609_", "_147608_", "_147607_", "_147606_", "_147605_", "_147604_", "_147603_",
  "_147602_", "_147601_", "_147600_", "_147599_", "_147598_", "_147597_", "_147596_", "_147595_", "_147594_",
  "_147593_", "_147591_", "_147590_", "_147589_", "_147588_", "_147587_", "_147586_", "_147584_", "_147583_",
  "_147582_", "_147581_", "_147580_", "_147579_", "_147578_", "_147577_", "_147576_", "_147575_", "_147574_",
  "_147573_", "_147572_", "_147571_", "_147570_", "_147569_", "_147568_", "_147567_", "_147566_", "_147565_",
  "_147564_", "_147563_", "_147562_", "_147561_", "_147560_", "_147559_", "_147558_", "_147557_", "_147556_",
  "_147555_", "_147554_", "_147553_", "_147552_", "_147551_", "_147550_", "_147549_", "_147548_", "_147547_",
  "_147545_", "_147544_", "_147543_", "_116177_", "_116176_", "_116175_", "_116174_", "_116173_", "_116172_",
  "_116171_", "_116170_", "_116169_", "place15825", "_116164_", "_116160_", "_141206_", "_119253_", "_119252_",
  "_119242_", "_119241_", "_119247_", "_144030_", "u_port0.u_tlb.s1_error$_SDFF_PN1_",
  "u_port1.u_tlb.s1_error$_SDFF_PN1_", "u_regs.u_channels.u_reply_fifo.entry[2][0]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][10]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][11]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][12]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][13]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][14]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][15]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][16]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][17]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][18]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][19]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][1]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][20]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][21]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][22]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][23]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][24]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][25]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][26]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][27]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][28]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][29]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][2]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][30]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][31]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][32]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][33]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][3]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][4]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][5]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][6]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][7]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[2][8]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[2][9]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][0]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][10]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][11]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][12]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][13]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][14]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][15]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][16]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][17]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][18]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][19]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][1]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][20]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][21]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][22]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][23]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][24]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][25]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][26]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][27]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][28]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][29]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][2]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][30]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][31]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][32]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][33]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][3]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][4]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][5]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][6]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][7]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.entry[3][8]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.entry[3][9]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.g_head.head_valid$_SDFFE_PN0P_",
  "u_regs.u_channels.u_reply_fifo.read_bin[2]$_SDFFE_PP0P_", "u_regs.u_channels.u_reply_fifo.read_data[0]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[10]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[11]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[12]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[13]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[14]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[15]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[16]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[17]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[18]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[19]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[1]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[20]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[21]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[22]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[23]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[24]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[25]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[26]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[27]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[28]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[29]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[2]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[30]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[31]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[32]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[33]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[3]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[4]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[5]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[6]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[7]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_data[8]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.read_data[9]$_DFF_P_", "u_regs.u_channels.u_reply_fifo.read_gray[1]$_SDFFE_PP0P_",
  "u_regs.u_channels.u_reply_fifo.u_read_gray_sync.q[2]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.u_read_gray_sync.stage1[2]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.u_write_gray_sync.q[2]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.u_write_gray_sync.stage1[2]$_DFF_P_",
  "u_regs.u_channels.u_reply_fifo.write_bin[2]$_SDFFE_PP0P_",
  "u_regs.u_channels.u_reply_fifo.write_gray[1]$_SDFFE_PP0P_", "u_regs.u_control.tlb_enable_next[0]$_DFF_P_",
  "u_regs.u_control.tlb_enable_next[1]$_DFF_P_", "u_regs.u_control.tlb_enable_write$_SDFF_PP0_",
  "u_port0.u_tlb.xreq_error$_SDFF_PN1_", "u_port1.u_tlb.xreq_error$_SDFF_PN1_", "eco_swfence_gate_1",
  "eco_swfence_gate_2", "eco_swfence_gate_3", "eco_swfence_gate_4", "eco_swfence_gate_1_buffer",
  "eco_swfence_gate_2_buffer", "eco_swfence_gate_3_buffer", "eco_swfence_gate_4_buffer",
  "u_resets.u_fab.reset$_DFF_P_", "u_resets.u_sys_fab.u_target_sync.q$_DFF_P_", "eco_swfence_clock_buffer_1",
  "eco_swfence_clock_buffer_2"
]
reason = "gates of the old cones that drive nothing after the patch are removed; the added registers are the s1_error flops of each port, the reply FIFO's two new entries, its wider pointers and its head register, and the register control's delayed write of the TLB enables, which hang on the tree through their own clock gates where synthesis gave them one; each xreq_error flop now holds the refusal bit, which is clocked every cycle of the port clock"

# The ECO's own targets from the patch's listing before placement: a quarter
# more cells than the patch and its clock buffers add, for repair, the cells
# that it removes, and twice the nets that it touches
[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "cells_added"
max = 3822

[[goal]]
figure = "cells_removed"
max = 1137

[[goal]]
figure = "nets_rerouted"
max = 14326

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["eco/swfence/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/swfence/sdc/shift.sdc"]

# Structure
[[allow]]
what = "constant_output"
names = ["mesh0_rx_credit[0]", "mesh1_rx_credit[0]"]
reason = "the tile receives nothing on VC 0, so it never returns a VC 0 credit"

[[allow]]
what = "constant_output"
names = ["mesh0_tx_vc[0]", "mesh1_tx_vc[0]"]
reason = "the tile sends on VC 0 and VC 2 only"

[[allow]]
what = "unread_input"
names = ["mesh0_rx_head[11]", "mesh0_rx_head[10]", "mesh0_rx_head[9]", "mesh0_rx_head[8]", "mesh0_rx_head[7]", "mesh0_rx_head[6]",
         "mesh1_rx_head[11]", "mesh1_rx_head[10]", "mesh1_rx_head[9]", "mesh1_rx_head[8]", "mesh1_rx_head[7]", "mesh1_rx_head[6]"]
reason = "the sender's node in a received head is ignored, since every message comes from the port's home"

[[allow]]
what = "unread_input"
names = ["reg_addr[1]", "reg_addr[0]"]
reason = "registers are 32-bit words, so the byte offset is ignored"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_sys_n"]
to = [
  "u_resets.u_sys.stage1", "u_resets.u_sys.reset",
  "u_resets.u_sys_fab.u_target_sync.stage1", "u_resets.u_sys_fab.u_target_sync.q",
  "u_resets.u_sys_reg.u_target_sync.stage1", "u_resets.u_sys_reg.u_target_sync.q",
]
reason = "asynchronous reset pin that sets both flops of its own reset synchronizer and of the two reset bridges' target synchronizers in clk_fab and clk_reg"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_resets.u_fab.stage1", "u_resets.u_fab.reset"]
reason = "asynchronous reset pin that sets both flops of its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_resets.u_reg.stage1", "u_resets.u_reg.reset", "u_resets.u_reg_sys.stage1", "u_resets.u_reg_sys.reset"]
reason = "asynchronous reset pin that sets both flops of the clk_reg synchronizer and of the clk_sys copy for the register block"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_port0.u_fifos.u_req_fifo.read_bin[3]",
  "u_port0.u_fifos.u_req_fifo.read_gray",
  "u_port0.u_fifos.u_req_fifo.read_echo",
  "u_port0.u_fifos.u_req_fifo.read_request",
  "u_port0.u_fifos.u_req_fifo.write_bin[3]",
  "u_port0.u_fifos.u_req_fifo.write_gray",
  "u_port0.u_fifos.u_req_fifo.write_echo",
  "u_port0.u_fifos.u_req_fifo.write_request",
  "u_port0.u_fifos.u_rsp_fifo.read_bin[4]",
  "u_port0.u_fifos.u_rsp_fifo.read_gray",
  "u_port0.u_fifos.u_rsp_fifo.read_echo",
  "u_port0.u_fifos.u_rsp_fifo.read_request",
  "u_port0.u_fifos.u_rsp_fifo.write_bin[4]",
  "u_port0.u_fifos.u_rsp_fifo.write_gray",
  "u_port0.u_fifos.u_rsp_fifo.write_echo",
  "u_port0.u_fifos.u_rsp_fifo.write_request",
  "u_port1.u_fifos.u_req_fifo.read_bin[3]",
  "u_port1.u_fifos.u_req_fifo.read_gray",
  "u_port1.u_fifos.u_req_fifo.read_echo",
  "u_port1.u_fifos.u_req_fifo.read_request",
  "u_port1.u_fifos.u_req_fifo.write_bin[3]",
  "u_port1.u_fifos.u_req_fifo.write_gray",
  "u_port1.u_fifos.u_req_fifo.write_echo",
  "u_port1.u_fifos.u_req_fifo.write_request",
  "u_port1.u_fifos.u_rsp_fifo.read_bin[4]",
  "u_port1.u_fifos.u_rsp_fifo.read_gray",
  "u_port1.u_fifos.u_rsp_fifo.read_echo",
  "u_port1.u_fifos.u_rsp_fifo.read_request",
  "u_port1.u_fifos.u_rsp_fifo.write_bin[4]",
  "u_port1.u_fifos.u_rsp_fifo.write_gray",
  "u_port1.u_fifos.u_rsp_fifo.write_echo",
  "u_port1.u_fifos.u_rsp_fifo.write_request",
  "u_regs.u_channels.u_down_fifo.read_bin[1]",
  "u_regs.u_channels.u_down_fifo.read_gray[0]",
  "u_regs.u_channels.u_down_fifo.read_echo",
  "u_regs.u_channels.u_down_fifo.read_request",
  "u_regs.u_channels.u_down_fifo.write_bin[1]",
  "u_regs.u_channels.u_down_fifo.write_gray[0]",
  "u_regs.u_channels.u_down_fifo.write_echo",
  "u_regs.u_channels.u_down_fifo.write_request",
  "u_regs.u_channels.u_reply_fifo.read_bin[2]",
  "u_regs.u_channels.u_reply_fifo.read_gray",
  "u_regs.u_channels.u_reply_fifo.read_echo",
  "u_regs.u_channels.u_reply_fifo.read_request",
  "u_regs.u_channels.u_reply_fifo.write_bin[2]",
  "u_regs.u_channels.u_reply_fifo.write_gray",
  "u_regs.u_channels.u_reply_fifo.write_echo",
  "u_regs.u_channels.u_reply_fifo.write_request",
  "u_regs.u_channels.u_up_fifo.read_bin[3]",
  "u_regs.u_channels.u_up_fifo.read_gray",
  "u_regs.u_channels.u_up_fifo.read_echo",
  "u_regs.u_channels.u_up_fifo.read_request",
  "u_regs.u_channels.u_up_fifo.write_bin[3]",
  "u_regs.u_channels.u_up_fifo.write_gray",
  "u_regs.u_channels.u_up_fifo.write_echo",
  "u_regs.u_channels.u_up_fifo.write_request",
  "u_regs.u_control.access_ack",
  "u_regs.u_fence.irq",
  "u_regs.u_front.request",
  "u_resets.u_sys_fab.hold",
  "u_resets.u_sys_fab.u_target_sync.q",
  "u_resets.u_sys_reg.hold",
  "u_resets.u_sys_reg.u_target_sync.q",
]
reason = "Gray pointers, reset-handshake request levels and their acknowledge echoes of the dual-clock FIFOs, the register port's request and acknowledge levels, the interrupt level and the reset bridges' levels, each into a two-flop synchronizer. A pointer's top Gray bit equals its top binary bit, and synthesis keeps one register for both under either name (read_bin and write_bin above)"

[[crossing]]
scheme = "qualified"
from = [
  "u_port0.u_fifos.u_req_fifo.entry",
  "u_port1.u_fifos.u_req_fifo.entry",
  "u_port0.u_fifos.u_rsp_fifo.entry",
  "u_port1.u_fifos.u_rsp_fifo.entry",
  "u_regs.u_channels.u_down_fifo.entry",
  "u_regs.u_channels.u_up_fifo.entry",
  "u_regs.u_channels.u_reply_fifo.entry",
]
reason = "FIFO words are read only after the synchronized Gray write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.access_we", "u_regs.u_front.access_wdata", "u_regs.u_front.access_addr"]
reason = "register access fields are held in clk_reg while the request level is high, and clk_sys takes them only behind its synchronized copy of that level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_control.access_rdata", "u_regs.u_control.access_err"]
reason = "the answer is held in clk_sys until the request falls, and clk_reg takes it only behind its synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[retimed]]
registers = ["u_port*.u_pipe.w_ack_op*", "u_port*.u_mesh.tx2_head_entry*", "u_port*.u_mesh.tx_head*"]
reason = "every VC 2 opcode (13 to 15) has its top two bits set, so synthesis ties bits 3 and 2 of the answer opcode and bits 15 and 14 of the queued VC 2 heads to 1 and merges bits 15 and 14 of the outgoing head register"

[power]
workload = "test=workload"
