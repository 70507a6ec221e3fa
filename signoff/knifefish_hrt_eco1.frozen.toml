# Written by scripts/eco_frozen_table.py from build/knifefish_hrt_eco1/reports/eco.changes.rpt; do not edit.
# The ECO edits the released routed top. Every released cell keeps its
# place but the gates of the old read multiplexer that the ECO sweeps.
[frozen]
start = "build/knifefish_hrt/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the listed cells are the released gates of the old register read multiplexer, which the new cones replace; the ECO sweeps each of them once it drives nothing"
except = [
  "_15976_", "_15975_", "_15974_", "_15973_", "_15972_", "_15971_", "_15970_", "_15969_",
  "_15968_", "_15967_", "_15966_", "_15955_", "_15954_", "_15953_", "_15952_", "_15951_",
  "_15950_", "_15949_", "_15948_", "_15947_", "_15946_", "_15965_", "_15964_", "_15963_",
  "_15962_", "_15961_", "_15960_", "_15959_", "_15958_", "_15957_", "_15956_", "_15945_",
  "_15944_", "_15943_", "_15942_", "_15941_", "_15940_", "_15939_", "_15938_", "_15937_",
  "_15936_", "_15935_", "_15934_", "_15933_", "_15932_", "_15931_", "_15930_", "_15929_",
  "_15928_", "_15927_", "_15926_", "_15925_", "_15924_", "_15923_", "_15922_", "_15921_",
  "_15920_", "_15919_", "_15918_", "_15917_", "_15916_", "_15915_", "_15914_", "_15913_",
  "_15912_", "_15911_", "_15895_", "_15894_", "_15893_", "_15892_", "_15891_", "_15890_",
  "_15889_", "_15888_", "_15887_", "_15886_", "_15910_", "_15909_", "_15908_", "_15907_",
  "_15906_", "_15905_", "_15904_", "_15903_", "_15902_", "_15901_", "_15900_", "_15899_",
  "_15898_", "_15897_", "_15896_", "_15885_", "_15884_", "_15883_", "_15882_", "_15881_",
  "_15880_", "_15879_", "_15878_", "_15877_", "_15876_", "_15875_", "_15874_", "_15873_",
  "_15872_", "_15871_", "_15870_", "_15869_", "_15868_", "_15867_", "_15866_", "_15865_",
  "_15864_", "_15863_", "_15862_", "_15861_", "_15860_", "_15859_", "_15858_", "_15857_",
  "_15856_", "_15855_", "_15854_", "_15853_", "_15852_", "_15851_", "_15850_", "_15849_",
  "_15848_", "_15847_", "_15846_", "_15845_", "_15844_", "_15843_", "_15842_", "_15841_",
  "_15840_", "_15839_", "_15838_", "_15837_", "_15836_", "_15835_", "_15834_", "_15833_",
  "_15832_", "_15831_", "_15830_", "_15829_", "_15828_", "_15827_", "_15826_", "_15825_",
  "_15824_", "_15823_", "_15822_", "_15821_", "_15820_", "_15819_", "_15818_", "_15817_",
  "_15816_", "_15815_", "_15812_", "_15811_", "_15810_", "_15809_", "_15808_", "_15807_",
  "_15806_", "_15805_", "_15804_", "_15803_", "_15802_", "_15801_", "_15800_", "_15799_",
  "_15798_", "_15797_", "_15796_", "_15795_", "_15794_", "_15793_", "_15792_", "_15791_",
  "_15790_", "_15789_", "_15788_", "_15787_", "_15786_", "_15785_", "_15784_", "_15783_",
  "_15782_", "_15781_", "_15780_", "_15779_", "_15778_", "_15777_", "_15766_", "_15765_",
  "_15764_", "_15763_", "_15762_", "_15761_", "_15760_", "_15759_", "_15758_", "_15776_",
  "_15775_", "_15774_", "_15773_", "_15772_", "_15771_", "_15770_", "_15769_", "_15768_",
  "_15767_", "_15757_", "_15756_", "_15755_", "_15754_", "_15753_", "_15752_", "_15751_",
  "_15750_", "_15749_", "_15748_", "_16505_", "_16504_", "_16503_", "_16500_", "_16502_",
  "_16499_", "_16498_", "_16497_", "_16496_", "_16495_", "_16494_", "_16493_", "_16492_",
  "_16491_", "_16490_", "_16489_", "_16488_", "_16487_", "_16486_", "_16483_", "_16482_",
  "_16485_", "_16481_", "_16480_", "_16479_", "_16478_", "_16477_", "_16476_", "_16475_",
  "_16474_", "_16473_", "_16472_", "_15747_", "_15746_", "_15745_", "_15744_", "_15743_",
  "_15742_", "_15741_", "_15740_", "_15739_", "_15738_", "_15737_", "_15736_", "_15725_",
  "_15724_", "_15723_", "_15722_", "_15721_", "_15720_", "_15719_", "_15718_", "_15717_",
  "_15716_", "_15735_", "_15734_", "_15733_", "_15732_", "_15731_", "_15730_", "_15729_",
  "_15728_", "_15727_", "_15726_", "_16471_", "_16470_", "_16465_", "_16464_", "_16463_",
  "_16462_", "_16461_", "_16460_", "_16459_", "_16458_", "_16457_", "_16456_", "_16466_",
  "_16468_", "_16467_", "_16469_", "_16455_", "_16454_", "_16438_", "_16453_", "_16452_",
  "_16451_", "_16450_", "_16449_", "_16448_", "_16447_", "_16446_", "_16445_", "_16444_",
  "_16443_", "_16442_", "_16441_", "_16440_", "_16439_", "_16437_", "_16436_", "_16435_",
  "_16430_", "_16429_", "_16428_", "_16427_", "_16426_", "_16425_", "_16424_", "_16423_",
  "_16422_", "_16421_", "_16432_", "_16434_", "_16433_", "_16431_", "_16420_", "_16419_",
  "_16403_", "_16413_", "_16412_", "_16411_", "_16410_", "_16409_", "_16408_", "_16407_",
  "_16406_", "_16405_", "_16404_", "_16418_", "_16417_", "_16416_", "_16415_", "_16414_",
  "_16402_", "_16401_", "_16400_", "_16397_", "_16399_", "_16398_", "_16396_", "_16395_",
  "_16394_", "_16393_", "_16392_", "_16391_", "_16390_", "_16389_", "_16388_", "_16387_",
  "_16386_", "_16385_", "_16384_", "_16379_", "_16378_", "_16377_", "_16376_", "_16375_",
  "_16374_", "_16373_", "_16372_", "_16371_", "_16370_", "_16381_", "_16383_", "_16382_",
  "_16380_", "_16369_", "_16368_", "_16367_", "_16366_", "_16362_", "_16361_", "_16360_",
  "_16359_", "_16358_", "_16357_", "_16356_", "_16355_", "_16354_", "_16353_", "_16363_",
  "_16364_", "_16352_", "_16351_", "_16350_", "_16347_", "_16346_", "_16349_", "_16345_",
  "_16344_", "_16343_", "_16342_", "_16341_", "_16340_", "_16339_", "_16338_", "_16337_",
  "_16336_", "_16335_", "_16334_", "_16328_", "_16327_", "_16326_", "_16325_", "_16324_",
  "_16323_", "_16322_", "_16321_", "_16320_", "_16319_", "_16333_", "_16332_", "_16331_",
  "_16330_", "_16329_", "_16318_", "_16317_", "_16312_", "_16311_", "_16310_", "_16309_",
  "_16308_", "_16307_", "_16306_", "_16305_", "_16304_", "_16303_", "_16313_", "_16315_",
  "_16314_", "_16316_", "_15715_", "_15714_", "_15713_", "_15712_", "_15711_", "_15707_",
  "_15703_", "_15699_", "_15695_", "_15694_", "_15690_", "_15686_", "_15682_", "_15678_",
  "_15677_", "_15676_", "_15672_", "_15668_", "_15667_", "_15663_", "_15658_", "_15654_",
  "_15650_", "_15649_", "_15645_", "_15641_", "_15637_", "_15631_", "_15630_", "_15626_",
  "_15622_", "_15618_", "_16302_", "_16301_", "_16300_", "_16299_", "_16298_", "_16297_",
  "_16296_", "_16295_", "_16294_", "_16293_", "_16292_", "_16291_", "_16290_", "_16289_",
  "_16288_", "_16287_", "_16286_", "_16285_", "_16280_", "_16279_", "_16278_", "_16277_",
  "_16276_", "_16275_", "_16274_", "_16273_", "_16272_", "_16271_", "_16283_", "_16282_",
  "_16281_", "_16284_", "_16270_", "_16269_", "_16268_", "_16263_", "_16262_", "_16261_",
  "rebuffer2493", "_16260_", "_16259_", "_16258_", "_16257_", "_16256_", "_16255_", "_16254_",
  "_16264_", "_16266_", "_16265_", "_16267_", "_16253_", "_16252_", "_16251_", "_16150_",
  "_16149_", "_16148_", "_16147_", "_16146_", "_16145_", "_16144_", "_16143_", "_16142_",
  "_16141_", "_16153_", "_16152_", "_16151_", "_16154_", "_16140_", "_16139_", "_16138_",
  "_16131_", "_16130_", "_16129_", "_16128_", "_16127_", "_16126_", "_16125_", "_16124_",
  "_16123_", "_16122_", "_16137_", "_16136_", "_16135_", "_16134_", "_16133_", "_16121_",
  "_16120_", "_16114_", "_16113_", "_16112_", "rebuffer2495", "_16111_", "_16110_", "_16109_",
  "_16108_", "_16107_", "_16106_", "_16105_", "rebuffer2478", "_16119_", "_16118_", "rebuffer2479",
  "_16117_", "_16116_", "_16115_", "rebuffer2490", "_16104_", "_16103_", "_16102_", "_16091_",
  "_16090_", "_16089_", "_16088_", "_16087_", "_16086_", "_16085_", "_16084_", "_16083_",
  "_16101_", "_16100_", "_16099_", "_16098_", "_16097_", "_16096_", "_16095_", "_16094_",
  "_16093_", "_16092_", "_16082_", "_16081_", "_16080_", "_16079_", "_16078_", "_16077_",
  "_16076_", "_16075_", "_16074_", "_16073_", "_16072_", "_16071_", "_16070_", "_16060_",
  "_16059_", "_16058_", "_16057_", "_16056_", "_16055_", "_16054_", "_16053_", "_16052_",
  "_16051_", "_16050_", "_16049_", "_16048_", "_16047_", "_16046_", "_16045_", "_16044_",
  "_16043_", "_16042_", "_16041_", "_16069_", "_16068_", "_16067_", "_16066_", "rebuffer2482",
  "_16065_", "_16064_", "_16063_", "_16062_", "_16061_", "_16040_", "rebuffer2306", "_16039_",
  "_16038_", "_16037_", "_16036_", "_16035_", "_16034_", "_16033_", "_16032_", "_16031_",
  "_16030_", "_16029_", "_16028_", "_16027_", "_16026_", "_16025_", "_16024_", "_16023_",
  "_16022_", "_16021_", "_16020_", "_16019_", "_16018_", "_16017_", "_16013_", "_16012_",
  "_16011_", "_16010_", "_16009_", "_16014_", "_16015_", "rebuffer2486", "_16016_", "_16008_",
  "_16007_", "_16006_", "rebuffer2308", "rebuffer2307", "_15995_", "_15994_", "_15993_", "_15674_",
  "_15675_", "rebuffer2485", "_15673_", "_15992_", "rebuffer2484", "_15671_", "rebuffer2483", "_15670_",
  "_15669_", "_15991_", "_15990_", "_15620_", "_15621_", "_15624_", "_15989_", "_15627_",
  "_15625_", "_15623_", "_15988_", "rebuffer2468", "_15616_", "rebuffer2469", "_15617_", "rebuffer2470",
  "_15619_", "_15987_", "_15629_", "rebuffer2471", "_15628_", "rebuffer2467", "_15615_", "_15986_",
  "_15985_", "_15692_", "_15647_", "_15646_", "_15984_", "_15693_", "_15687_", "_15691_",
  "_15983_", "rebuffer2477", "_15640_", "rebuffer2476", "_15639_", "rebuffer2475", "_15638_", "_15982_",
  "rebuffer2473", "_15635_", "rebuffer2474", "_15636_", "rebuffer2472", "_15634_", "_15981_", "_15980_",
  "_15653_", "_15652_", "_15664_", "_15979_", "_15662_", "_15661_", "_15660_", "_15656_",
  "_15978_", "rebuffer2480", "_15657_", "rebuffer2481", "_15659_", "_15655_", "_15977_", "_15665_",
  "_15666_", "_15651_", "_16005_", "_16004_", "rebuffer2499", "_15710_", "rebuffer2491", "_15700_",
  "rebuffer2497", "_15708_", "_16003_", "rebuffer2496", "_15706_", "_15705_", "rebuffer2494", "_15704_",
  "_16002_", "_15702_", "rebuffer2492", "_15701_", "rebuffer2488", "_15696_", "_16001_", "_15698_",
  "rebuffer2489", "_15697_", "rebuffer2498", "_15709_", "_16000_", "_15999_", "_15679_", "_15681_",
  "_15644_", "_15998_", "_15643_", "_15648_", "_15642_", "_15997_", "rebuffer2487", "_15685_",
  "_15614_", "_15613_", "_15684_", "_15688_", "_15996_", "_15680_", "_15689_", "_15683_",
  "rebuffer2343", "_15633_", "_15632_", "_15612_", "rebuffer4005", "_16132_", "_15611_", "_15548_",
  "_15610_", "_15609_", "_15608_", "_15607_", "_15606_", "_15596_", "_15595_", "_15594_",
  "_15593_", "_15592_", "_15591_", "_15590_", "_15589_", "_15588_", "_15587_", "_15586_",
  "_15585_", "_15584_", "_15583_", "_15582_", "_15581_", "_15580_", "_15579_", "_15578_",
  "_15577_", "_15575_", "_15574_", "_15573_", "_15572_", "_15571_", "_15570_", "rebuffer2201",
  "_15569_", "_15568_", "_15567_", "rebuffer3297", "_15565_", "_15566_", "_15564_", "rebuffer2314",
  "_15563_", "_15562_", "_15561_", "_15560_", "_15558_", "_15557_", "rebuffer2313", "_15556_",
  "rebuffer3299", "_15555_", "rebuffer2312", "_15554_", "_15553_", "rebuffer2340", "_15552_", "rebuffer2311",
  "_15551_", "rebuffer2310", "_15550_", "rebuffer2309", "_15549_",
]
