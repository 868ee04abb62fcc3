# ============================================================================
# ec_tile_eco.frozen.toml : cells that the tile ECO removes or clocks
# ============================================================================
# Written by make eco-frozen-list from build/eco/ec_tile/eco_cells.txt; do not edit.
# 2932 removed cells of the old cones, 9 added flops
[frozen]
except = [
    "_37025_",
    "_37529_",
    "_37786_",
    "_37787_",
    "_37788_",
    "_37789_",
    "_37790_",
    "_37791_",
    "_37792_",
    "_37793_",
    "_37794_",
    "_37795_",
    "_37797_",
    "_37798_",
    "_37799_",
    "_37800_",
    "_37801_",
    "_37802_",
    "_37803_",
    "_37804_",
    "_37805_",
    "_37806_",
    "_37807_",
    "_37808_",
    "_37809_",
    "_37810_",
    "_37811_",
    "_37812_",
    "_37813_",
    "_37814_",
    "_37815_",
    "_37816_",
    "_37817_",
    "_37818_",
    "_37819_",
    "_37820_",
    "_37821_",
    "_37822_",
    "_37823_",
    "_37824_",
    "_37825_",
    "_37826_",
    "_37827_",
    "_37828_",
    "_37830_",
    "_37831_",
    "_37832_",
    "_37833_",
    "_37834_",
    "_37835_",
    "_37836_",
    "_37837_",
    "_37838_",
    "_37839_",
    "_37840_",
    "_37841_",
    "_37842_",
    "_37843_",
    "_37844_",
    "_37845_",
    "_37846_",
    "_37847_",
    "_37848_",
    "_37849_",
    "_37850_",
    "_37851_",
    "_37852_",
    "_37853_",
    "_37854_",
    "_37855_",
    "_37856_",
    "_37857_",
    "_37858_",
    "_37859_",
    "_37860_",
    "_37861_",
    "_37862_",
    "_37863_",
    "_37864_",
    "_37865_",
    "_37866_",
    "_37867_",
    "_37868_",
    "_37869_",
    "_37870_",
    "_37871_",
    "_37872_",
    "_37873_",
    "_37874_",
    "_37875_",
    "_37876_",
    "_37877_",
    "_37878_",
    "_37879_",
    "_37880_",
    "_37881_",
    "_37882_",
    "_37883_",
    "_37884_",
    "_37885_",
    "_37886_",
    "_37887_",
    "_37888_",
    "_37889_",
    "_37890_",
    "_37891_",
    "_37892_",
    "_37893_",
    "_37894_",
    "_37895_",
    "_37896_",
    "_37897_",
    "_37898_",
    "_37899_",
    "_37900_",
    "_37901_",
    "_37902_",
    "_37903_",
    "_37904_",
    "_37905_",
    "_37906_",
    "_37907_",
    "_37908_",
    "_37909_",
    "_37910_",
    "_37911_",
    "_37912_",
    "_37913_",
    "_37914_",
    "_37915_",
    "_37916_",
    "_37917_",
    "_37918_",
    "_37919_",
    "_37920_",
    "_37921_",
    "_37922_",
    "_37923_",
    "_37924_",
    "_37925_",
    "_37926_",
    "_37927_",
    "_37928_",
    "_37929_",
    "_37930_",
    "_37931_",
    "_37932_",
    "_37933_",
    "_37934_",
    "_37935_",
    "_37936_",
    "_37937_",
    "_37938_",
    "_37939_",
    "_37940_",
    "_37941_",
    "_37942_",
    "_37943_",
    "_37944_",
    "_37945_",
    "_37946_",
    "_37947_",
    "_37948_",
    "_37949_",
    "_37950_",
    "_37951_",
    "_37952_",
    "_37953_",
    "_37954_",
    "_37955_",
    "_37956_",
    "_37957_",
    "_37958_",
    "_37959_",
    "_37960_",
    "_37961_",
    "_37962_",
    "_37963_",
    "_37964_",
    "_37965_",
    "_37966_",
    "_37967_",
    "_37968_",
    "_37969_",
    "_37971_",
    "_37972_",
    "_37973_",
    "_37974_",
    "_37975_",
    "_37976_",
    "_37977_",
    "_37978_",
    "_37979_",
    "_37980_",
    "_37981_",
    "_37982_",
    "_37983_",
    "_37984_",
    "_37985_",
    "_37986_",
    "_37987_",
    "_37988_",
    "_37989_",
    "_37990_",
    "_37991_",
    "_37992_",
    "_37993_",
    "_37994_",
    "_37995_",
    "_37996_",
    "_37997_",
    "_37998_",
    "_37999_",
    "_38000_",
    "_38001_",
    "_38002_",
    "_38003_",
    "_38004_",
    "_38005_",
    "_38006_",
    "_38007_",
    "_38008_",
    "_38009_",
    "_38010_",
    "_38011_",
    "_38012_",
    "_38013_",
    "_38014_",
    "_38015_",
    "_38016_",
    "_38017_",
    "_38018_",
    "_38019_",
    "_38020_",
    "_38021_",
    "_38024_",
    "_38025_",
    "_38026_",
    "_38027_",
    "_38028_",
    "_38030_",
    "_38031_",
    "_38032_",
    "_38033_",
    "_38034_",
    "_38035_",
    "_38036_",
    "_38037_",
    "_38038_",
    "_38039_",
    "_38040_",
    "_38041_",
    "_38042_",
    "_38043_",
    "_38044_",
    "_38045_",
    "_38046_",
    "_38047_",
    "_38048_",
    "_38049_",
    "_38050_",
    "_38051_",
    "_38052_",
    "_38053_",
    "_38054_",
    "_38055_",
    "_38056_",
    "_38057_",
    "_38058_",
    "_38059_",
    "_38060_",
    "_38061_",
    "_38062_",
    "_38063_",
    "_38064_",
    "_38065_",
    "_38066_",
    "_38067_",
    "_38068_",
    "_38069_",
    "_38070_",
    "_38071_",
    "_38072_",
    "_38073_",
    "_38074_",
    "_38075_",
    "_38076_",
    "_38077_",
    "_38078_",
    "_38079_",
    "_38080_",
    "_38081_",
    "_38082_",
    "_38083_",
    "_38084_",
    "_38085_",
    "_38086_",
    "_38087_",
    "_38088_",
    "_38089_",
    "_38090_",
    "_38091_",
    "_38092_",
    "_38093_",
    "_38094_",
    "_38095_",
    "_38096_",
    "_38097_",
    "_38098_",
    "_38099_",
    "_38100_",
    "_38101_",
    "_38102_",
    "_38103_",
    "_38104_",
    "_38105_",
    "_38106_",
    "_38107_",
    "_38108_",
    "_38109_",
    "_38110_",
    "_38111_",
    "_38112_",
    "_38113_",
    "_38114_",
    "_38115_",
    "_38116_",
    "_38117_",
    "_38118_",
    "_38119_",
    "_38120_",
    "_38121_",
    "_38122_",
    "_38123_",
    "_38124_",
    "_38125_",
    "_38126_",
    "_38127_",
    "_38128_",
    "_38129_",
    "_38130_",
    "_38131_",
    "_38132_",
    "_38133_",
    "_38134_",
    "_38135_",
    "_38136_",
    "_38137_",
    "_38138_",
    "_38139_",
    "_38140_",
    "_38141_",
    "_38142_",
    "_38143_",
    "_38144_",
    "_38145_",
    "_38146_",
    "_38147_",
    "_38148_",
    "_38149_",
    "_38150_",
    "_38151_",
    "_38152_",
    "_38153_",
    "_38154_",
    "_38155_",
    "_38156_",
    "_38157_",
    "_38158_",
    "_38159_",
    "_38160_",
    "_38161_",
    "_38162_",
    "_38163_",
    "_38164_",
    "_38165_",
    "_38166_",
    "_38167_",
    "_38168_",
    "_38169_",
    "_38170_",
    "_38171_",
    "_38172_",
    "_38173_",
    "_38174_",
    "_38175_",
    "_38176_",
    "_38177_",
    "_38178_",
    "_38179_",
    "_38180_",
    "_38181_",
    "_38182_",
    "_38183_",
    "_38184_",
    "_38185_",
    "_38186_",
    "_38187_",
    "_38188_",
    "_38189_",
    "_38190_",
    "_38191_",
    "_38192_",
    "_38193_",
    "_38194_",
    "_38195_",
    "_38196_",
    "_38197_",
    "_38198_",
    "_38199_",
    "_38200_",
    "_38201_",
    "_38202_",
    "_38203_",
    "_38204_",
    "_38205_",
    "_38206_",
    "_38207_",
    "_38208_",
    "_38209_",
    "_38210_",
    "_38211_",
    "_38212_",
    "_38213_",
    "_38214_",
    "_38215_",
    "_38216_",
    "_38217_",
    "_38218_",
    "_38219_",
    "_38220_",
    "_38221_",
    "_38222_",
    "_38223_",
    "_38224_",
    "_38225_",
    "_38226_",
    "_38227_",
    "_38228_",
    "_38229_",
    "_38230_",
    "_38231_",
    "_38232_",
    "_38233_",
    "_38237_",
    "_38238_",
    "_38239_",
    "_38240_",
    "_38241_",
    "_38242_",
    "_38243_",
    "_38244_",
    "_38245_",
    "_38246_",
    "_38247_",
    "_38248_",
    "_38249_",
    "_38250_",
    "_38251_",
    "_38252_",
    "_38253_",
    "_38254_",
    "_38255_",
    "_38256_",
    "_38257_",
    "_38258_",
    "_38259_",
    "_38260_",
    "_38261_",
    "_38262_",
    "_38263_",
    "_38264_",
    "_38265_",
    "_38266_",
    "_38267_",
    "_38268_",
    "_38269_",
    "_38270_",
    "_38271_",
    "_38272_",
    "_38273_",
    "_38274_",
    "_38275_",
    "_38276_",
    "_38277_",
    "_38278_",
    "_38279_",
    "_38282_",
    "_38283_",
    "_38284_",
    "_38285_",
    "_38286_",
    "_38287_",
    "_38288_",
    "_38289_",
    "_38290_",
    "_38293_",
    "_38294_",
    "_38295_",
    "_38297_",
    "_38298_",
    "_38300_",
    "_38301_",
    "_38302_",
    "_38303_",
    "_38304_",
    "_38307_",
    "_38308_",
    "_38309_",
    "_38311_",
    "_38312_",
    "_38313_",
    "_38314_",
    "_38315_",
    "_38317_",
    "_38318_",
    "_38319_",
    "_38320_",
    "_38323_",
    "_38324_",
    "_38326_",
    "_38327_",
    "_38328_",
    "_38329_",
    "_38330_",
    "_38331_",
    "_38334_",
    "_38335_",
    "_38336_",
    "_38337_",
    "_38338_",
    "_38340_",
    "_38341_",
    "_38344_",
    "_38345_",
    "_38346_",
    "_38347_",
    "_38348_",
    "_38349_",
    "_38350_",
    "_38353_",
    "_38354_",
    "_38355_",
    "_38356_",
    "_38357_",
    "_38360_",
    "_38361_",
    "_38362_",
    "_38363_",
    "_38364_",
    "_38366_",
    "_38367_",
    "_38368_",
    "_38369_",
    "_38371_",
    "_38372_",
    "_38373_",
    "_38374_",
    "_38375_",
    "_38376_",
    "_38377_",
    "_38379_",
    "_38380_",
    "_38381_",
    "_38382_",
    "_38383_",
    "_38384_",
    "_38387_",
    "_38388_",
    "_38389_",
    "_38390_",
    "_38391_",
    "_38393_",
    "_38394_",
    "_38395_",
    "_38396_",
    "_38397_",
    "_38400_",
    "_38401_",
    "_38404_",
    "_38405_",
    "_38406_",
    "_38407_",
    "_38408_",
    "_38409_",
    "_38410_",
    "_38411_",
    "_38413_",
    "_38414_",
    "_38415_",
    "_38416_",
    "_38417_",
    "_38418_",
    "_38419_",
    "_38420_",
    "_38421_",
    "_38422_",
    "_38423_",
    "_38424_",
    "_38426_",
    "_38428_",
    "_38430_",
    "_38431_",
    "_38432_",
    "_38433_",
    "_38434_",
    "_38435_",
    "_38436_",
    "_38437_",
    "_38438_",
    "_38439_",
    "_38440_",
    "_38441_",
    "_38442_",
    "_38443_",
    "_38444_",
    "_38445_",
    "_38446_",
    "_38447_",
    "_38448_",
    "_38449_",
    "_38450_",
    "_38451_",
    "_38452_",
    "_38453_",
    "_38454_",
    "_38455_",
    "_38456_",
    "_38457_",
    "_38458_",
    "_38459_",
    "_38460_",
    "_38461_",
    "_38462_",
    "_38463_",
    "_38464_",
    "_38465_",
    "_38466_",
    "_38467_",
    "_38468_",
    "_38469_",
    "_38470_",
    "_38471_",
    "_38472_",
    "_38473_",
    "_38474_",
    "_38475_",
    "_38476_",
    "_38477_",
    "_38478_",
    "_38479_",
    "_38480_",
    "_38481_",
    "_38482_",
    "_38483_",
    "_38484_",
    "_38485_",
    "_38486_",
    "_38487_",
    "_38488_",
    "_38489_",
    "_38490_",
    "_38491_",
    "_38492_",
    "_38493_",
    "_38494_",
    "_38495_",
    "_38496_",
    "_38497_",
    "_38498_",
    "_38499_",
    "_38500_",
    "_38501_",
    "_38502_",
    "_38503_",
    "_38504_",
    "_38505_",
    "_38506_",
    "_38507_",
    "_38508_",
    "_38509_",
    "_38510_",
    "_38511_",
    "_38512_",
    "_38513_",
    "_38514_",
    "_38515_",
    "_38516_",
    "_38517_",
    "_38518_",
    "_38519_",
    "_38520_",
    "_38521_",
    "_38522_",
    "_38523_",
    "_38524_",
    "_38525_",
    "_38526_",
    "_38527_",
    "_38528_",
    "_38529_",
    "_38530_",
    "_38531_",
    "_38532_",
    "_38533_",
    "_38534_",
    "_38535_",
    "_38536_",
    "_38537_",
    "_38538_",
    "_38539_",
    "_38540_",
    "_38541_",
    "_38542_",
    "_38543_",
    "_38544_",
    "_38545_",
    "_38546_",
    "_38547_",
    "_38548_",
    "_38549_",
    "_38550_",
    "_38551_",
    "_38552_",
    "_38553_",
    "_38554_",
    "_38555_",
    "_38556_",
    "_38557_",
    "_38558_",
    "_38559_",
    "_38560_",
    "_38561_",
    "_38562_",
    "_38563_",
    "_38564_",
    "_38565_",
    "_38566_",
    "_38567_",
    "_38568_",
    "_38569_",
    "_38570_",
    "_38571_",
    "_38572_",
    "_38573_",
    "_38574_",
    "_38575_",
    "_38576_",
    "_38577_",
    "_38578_",
    "_38579_",
    "_38580_",
    "_38581_",
    "_38582_",
    "_38583_",
    "_38584_",
    "_38585_",
    "_38586_",
    "_38587_",
    "_38588_",
    "_38589_",
    "_38590_",
    "_38591_",
    "_38592_",
    "_38593_",
    "_38594_",
    "_38595_",
    "_38596_",
    "_38597_",
    "_38598_",
    "_38599_",
    "_38600_",
    "_38601_",
    "_38602_",
    "_38603_",
    "_38604_",
    "_38605_",
    "_38606_",
    "_38607_",
    "_38608_",
    "_38609_",
    "_38610_",
    "_38611_",
    "_38612_",
    "_38613_",
    "_38614_",
    "_38615_",
    "_38616_",
    "_38617_",
    "_38618_",
    "_38619_",
    "_38620_",
    "_38621_",
    "_38622_",
    "_38623_",
    "_38624_",
    "_38625_",
    "_38626_",
    "_38627_",
    "_38628_",
    "_38629_",
    "_38630_",
    "_38631_",
    "_38632_",
    "_38633_",
    "_38634_",
    "_38635_",
    "_38636_",
    "_38637_",
    "_38638_",
    "_38639_",
    "_38640_",
    "_38641_",
    "_38642_",
    "_38643_",
    "_38644_",
    "_38645_",
    "_38646_",
    "_38647_",
    "_38648_",
    "_38649_",
    "_38650_",
    "_38651_",
    "_38652_",
    "_38697_",
    "_38698_",
    "_38699_",
    "_38700_",
    "_38701_",
    "_38702_",
    "_38703_",
    "_38704_",
    "_38705_",
    "_38706_",
    "_38707_",
    "_38708_",
    "_38709_",
    "_38710_",
    "_38711_",
    "_38712_",
    "_38713_",
    "_38716_",
    "_38717_",
    "_38718_",
    "_38719_",
    "_38720_",
    "_38721_",
    "_38722_",
    "_38723_",
    "_38724_",
    "_38725_",
    "_38726_",
    "_38727_",
    "_38728_",
    "_38729_",
    "_38730_",
    "_38731_",
    "_38732_",
    "_38733_",
    "_38734_",
    "_38735_",
    "_38736_",
    "_38737_",
    "_38738_",
    "_38739_",
    "_38740_",
    "_38741_",
    "_38742_",
    "_38743_",
    "_38744_",
    "_38745_",
    "_38746_",
    "_38747_",
    "_38748_",
    "_38749_",
    "_38750_",
    "_38751_",
    "_38752_",
    "_38753_",
    "_38754_",
    "_38755_",
    "_38756_",
    "_38757_",
    "_38758_",
    "_38759_",
    "_38760_",
    "_38761_",
    "_38762_",
    "_38763_",
    "_38764_",
    "_38765_",
    "_38766_",
    "_38767_",
    "_38768_",
    "_38769_",
    "_38770_",
    "_38771_",
    "_38772_",
    "_38773_",
    "_38774_",
    "_38775_",
    "_38776_",
    "_38777_",
    "_38778_",
    "_38779_",
    "_38780_",
    "_38781_",
    "_38782_",
    "_38783_",
    "_38784_",
    "_38785_",
    "_38786_",
    "_38787_",
    "_38788_",
    "_38789_",
    "_38791_",
    "_38792_",
    "_38793_",
    "_38794_",
    "_38795_",
    "_38796_",
    "_38797_",
    "_38798_",
    "_38799_",
    "_38800_",
    "_38801_",
    "_38802_",
    "_38803_",
    "_38804_",
    "_38805_",
    "_38806_",
    "_38807_",
    "_38808_",
    "_38809_",
    "_38810_",
    "_38811_",
    "_38812_",
    "_38813_",
    "_38814_",
    "_38815_",
    "_38816_",
    "_38817_",
    "_38818_",
    "_38819_",
    "_38820_",
    "_38821_",
    "_38822_",
    "_38823_",
    "_38824_",
    "_38825_",
    "_38826_",
    "_38827_",
    "_38828_",
    "_38829_",
    "_38830_",
    "_38831_",
    "_38832_",
    "_38833_",
    "_38834_",
    "_38835_",
    "_38836_",
    "_38837_",
    "_38838_",
    "_38839_",
    "_38840_",
    "_38841_",
    "_38842_",
    "_38843_",
    "_38844_",
    "_38845_",
    "_38846_",
    "_38847_",
    "_38848_",
    "_38849_",
    "_38850_",
    "_38851_",
    "_38852_",
    "_38853_",
    "_38854_",
    "_38855_",
    "_38856_",
    "_38857_",
    "_38858_",
    "_38859_",
    "_38860_",
    "_38861_",
    "_38862_",
    "_38863_",
    "_38864_",
    "_38865_",
    "_38866_",
    "_38867_",
    "_38868_",
    "_38869_",
    "_38870_",
    "_38871_",
    "_38872_",
    "_38873_",
    "_38874_",
    "_38875_",
    "_38876_",
    "_38877_",
    "_38878_",
    "_38879_",
    "_38880_",
    "_38881_",
    "_38882_",
    "_38883_",
    "_38884_",
    "_38885_",
    "_38886_",
    "_38887_",
    "_38888_",
    "_38889_",
    "_38890_",
    "_38891_",
    "_38892_",
    "_38893_",
    "_38894_",
    "_38895_",
    "_38896_",
    "_38897_",
    "_38898_",
    "_38899_",
    "_38900_",
    "_38901_",
    "_38902_",
    "_38903_",
    "_38904_",
    "_38905_",
    "_38906_",
    "_38907_",
    "_38908_",
    "_38909_",
    "_38910_",
    "_38911_",
    "_38912_",
    "_38913_",
    "_38914_",
    "_38915_",
    "_38916_",
    "_38917_",
    "_38918_",
    "_38919_",
    "_38920_",
    "_38921_",
    "_38922_",
    "_38923_",
    "_38924_",
    "_38925_",
    "_38926_",
    "_38927_",
    "_38928_",
    "_38929_",
    "_38930_",
    "_38931_",
    "_38932_",
    "_38933_",
    "_38934_",
    "_38935_",
    "_38936_",
    "_38937_",
    "_38938_",
    "_38939_",
    "_38940_",
    "_38941_",
    "_38942_",
    "_38943_",
    "_38944_",
    "_38945_",
    "_38946_",
    "_38947_",
    "_38948_",
    "_38949_",
    "_38950_",
    "_38951_",
    "_38952_",
    "_38953_",
    "_38955_",
    "_38956_",
    "_38957_",
    "_38958_",
    "_38959_",
    "_38960_",
    "_38961_",
    "_38962_",
    "_38963_",
    "_38964_",
    "_38965_",
    "_38966_",
    "_38967_",
    "_38968_",
    "_38969_",
    "_38970_",
    "_38971_",
    "_38972_",
    "_38973_",
    "_38974_",
    "_38975_",
    "_38976_",
    "_38977_",
    "_38978_",
    "_38979_",
    "_38980_",
    "_38981_",
    "_38982_",
    "_38983_",
    "_38984_",
    "_38985_",
    "_38986_",
    "_38987_",
    "_38988_",
    "_38989_",
    "_38990_",
    "_38991_",
    "_38992_",
    "_38993_",
    "_38994_",
    "_38995_",
    "_38996_",
    "_38997_",
    "_38998_",
    "_38999_",
    "_39000_",
    "_39001_",
    "_39002_",
    "_39003_",
    "_39004_",
    "_39005_",
    "_39006_",
    "_39007_",
    "_39008_",
    "_39009_",
    "_39010_",
    "_39011_",
    "_39012_",
    "_39013_",
    "_39014_",
    "_39015_",
    "_39016_",
    "_39017_",
    "_40594_",
    "_40595_",
    "_40596_",
    "_40597_",
    "_40598_",
    "_40599_",
    "_40600_",
    "_40601_",
    "_40602_",
    "_40603_",
    "_40604_",
    "_40605_",
    "_40606_",
    "_40607_",
    "_40608_",
    "_40609_",
    "_40610_",
    "_40611_",
    "_40612_",
    "_40613_",
    "_40614_",
    "_40615_",
    "_40616_",
    "_40617_",
    "_40618_",
    "_40619_",
    "_40620_",
    "_40621_",
    "_40622_",
    "_40623_",
    "_40624_",
    "_40625_",
    "_40626_",
    "_40627_",
    "_40628_",
    "_40629_",
    "_40630_",
    "_40631_",
    "_40632_",
    "_40633_",
    "_40634_",
    "_40635_",
    "_40636_",
    "_40637_",
    "_40638_",
    "_40639_",
    "_40640_",
    "_40641_",
    "_40642_",
    "_40643_",
    "_40644_",
    "_40645_",
    "_40646_",
    "_40647_",
    "_40648_",
    "_40649_",
    "_40650_",
    "_40651_",
    "_40652_",
    "_40653_",
    "_40654_",
    "_40655_",
    "_40656_",
    "_40657_",
    "_40658_",
    "_40659_",
    "_40660_",
    "_40661_",
    "_40662_",
    "_40663_",
    "_40664_",
    "_40665_",
    "_40666_",
    "_40667_",
    "_40668_",
    "_40669_",
    "_40670_",
    "_40671_",
    "_40672_",
    "_40673_",
    "_40674_",
    "_40675_",
    "_40676_",
    "_40677_",
    "_40678_",
    "_40679_",
    "_40680_",
    "_40681_",
    "_40682_",
    "_40683_",
    "_40684_",
    "_40685_",
    "_40686_",
    "_40687_",
    "_40688_",
    "_40689_",
    "_40690_",
    "_40691_",
    "_40692_",
    "_40693_",
    "_40694_",
    "_40695_",
    "_40696_",
    "_40697_",
    "_40698_",
    "_40699_",
    "_40700_",
    "_40701_",
    "_40702_",
    "_40703_",
    "_40704_",
    "_40705_",
    "_40706_",
    "_40707_",
    "_40708_",
    "_40709_",
    "_40710_",
    "_40711_",
    "_40712_",
    "_40713_",
    "_40714_",
    "_40715_",
    "_40716_",
    "_40717_",
    "_40718_",
    "_40719_",
    "_40720_",
    "_40721_",
    "_40722_",
    "_40723_",
    "_40724_",
    "_40725_",
    "_40726_",
    "_40727_",
    "_40728_",
    "_40729_",
    "_40730_",
    "_40731_",
    "_40732_",
    "_40733_",
    "_40734_",
    "_40735_",
    "_40736_",
    "_40737_",
    "_40738_",
    "_40739_",
    "_40740_",
    "_40741_",
    "_40742_",
    "_40743_",
    "_40744_",
    "_40745_",
    "_40746_",
    "_40747_",
    "_40748_",
    "_40749_",
    "_40750_",
    "_40751_",
    "_40752_",
    "_40753_",
    "_40754_",
    "_40755_",
    "_40756_",
    "_40757_",
    "_40758_",
    "_40759_",
    "_40760_",
    "_40761_",
    "_40762_",
    "_40763_",
    "_40764_",
    "_40765_",
    "_40766_",
    "_40767_",
    "_40768_",
    "_40769_",
    "_40770_",
    "_40771_",
    "_40772_",
    "_40773_",
    "_40774_",
    "_40775_",
    "_40776_",
    "_40777_",
    "_40778_",
    "_40779_",
    "_40780_",
    "_40781_",
    "_40782_",
    "_40783_",
    "_40784_",
    "_40785_",
    "_40786_",
    "_40787_",
    "_40788_",
    "_40789_",
    "_40790_",
    "_40791_",
    "_40792_",
    "_40793_",
    "_40794_",
    "_40795_",
    "_40796_",
    "_40797_",
    "_40798_",
    "_40799_",
    "_40800_",
    "_40801_",
    "_40802_",
    "_40803_",
    "_40804_",
    "_40805_",
    "_40806_",
    "_40807_",
    "_40808_",
    "_40809_",
    "_40810_",
    "_40812_",
    "_40813_",
    "_40814_",
    "_40815_",
    "_40816_",
    "_40817_",
    "_40818_",
    "_40819_",
    "_40820_",
    "_40821_",
    "_40822_",
    "_40823_",
    "_40824_",
    "_40825_",
    "_40826_",
    "_40827_",
    "_40828_",
    "_40829_",
    "_40830_",
    "_40831_",
    "_40832_",
    "_40833_",
    "_40834_",
    "_40835_",
    "_40836_",
    "_40837_",
    "_40838_",
    "_40839_",
    "_40840_",
    "_40841_",
    "_40842_",
    "_40843_",
    "_40844_",
    "_40845_",
    "_40846_",
    "_40847_",
    "_40848_",
    "_40849_",
    "_40850_",
    "_40851_",
    "_40852_",
    "_40853_",
    "_40854_",
    "_40855_",
    "_40856_",
    "_40857_",
    "_40858_",
    "_40859_",
    "_40860_",
    "_40861_",
    "_40862_",
    "_40863_",
    "_40864_",
    "_40865_",
    "_40866_",
    "_40867_",
    "_40868_",
    "_40869_",
    "_40870_",
    "_40871_",
    "_40872_",
    "_40873_",
    "_40874_",
    "_40875_",
    "_40876_",
    "_40877_",
    "_40878_",
    "_40879_",
    "_40880_",
    "_40881_",
    "_40882_",
    "_40883_",
    "_40884_",
    "_40885_",
    "_40886_",
    "_40887_",
    "_40888_",
    "_40889_",
    "_40890_",
    "_40891_",
    "_40892_",
    "_40893_",
    "_40894_",
    "_40895_",
    "_40896_",
    "_40897_",
    "_40898_",
    "_40899_",
    "_40900_",
    "_40901_",
    "_40902_",
    "_40903_",
    "_40904_",
    "_40905_",
    "_40906_",
    "_40907_",
    "_40908_",
    "_40909_",
    "_40910_",
    "_40911_",
    "_40912_",
    "_40913_",
    "_40914_",
    "_40915_",
    "_40916_",
    "_40917_",
    "_40918_",
    "_40919_",
    "_40920_",
    "_40921_",
    "_40922_",
    "_40923_",
    "_40924_",
    "_40925_",
    "_40926_",
    "_40927_",
    "_40928_",
    "_40929_",
    "_40930_",
    "_40931_",
    "_40932_",
    "_40933_",
    "_40934_",
    "_40935_",
    "_40936_",
    "_40937_",
    "_40938_",
    "_40939_",
    "_40940_",
    "_40941_",
    "_40942_",
    "_40943_",
    "_40944_",
    "_40945_",
    "_40946_",
    "_40947_",
    "_40948_",
    "_40949_",
    "_40950_",
    "_40951_",
    "_40952_",
    "_40953_",
    "_40954_",
    "_40955_",
    "_40956_",
    "_40957_",
    "_40958_",
    "_40959_",
    "_40960_",
    "_40961_",
    "_40962_",
    "_40963_",
    "_40964_",
    "_40965_",
    "_40966_",
    "_40967_",
    "_40968_",
    "_40969_",
    "_40970_",
    "_40971_",
    "_40972_",
    "_40973_",
    "_40975_",
    "_40976_",
    "_40977_",
    "_40978_",
    "_40979_",
    "_40980_",
    "_40981_",
    "_40982_",
    "_40983_",
    "_40984_",
    "_40985_",
    "_40986_",
    "_40987_",
    "_40988_",
    "_40989_",
    "_40990_",
    "_40991_",
    "_40992_",
    "_40993_",
    "_40994_",
    "_40995_",
    "_40996_",
    "_40997_",
    "_40998_",
    "_40999_",
    "_41000_",
    "_41001_",
    "_41002_",
    "_41003_",
    "_41004_",
    "_41005_",
    "_41006_",
    "_41007_",
    "_41008_",
    "_41009_",
    "_41010_",
    "_41011_",
    "_41012_",
    "_41013_",
    "_41014_",
    "_41015_",
    "_41016_",
    "_41017_",
    "_41018_",
    "_41019_",
    "_41020_",
    "_41021_",
    "_41022_",
    "_41023_",
    "_41024_",
    "_41025_",
    "_41026_",
    "_41027_",
    "_41028_",
    "_41029_",
    "_41030_",
    "_41031_",
    "_41032_",
    "_41033_",
    "_41034_",
    "_41035_",
    "_41036_",
    "_41037_",
    "_41038_",
    "_41039_",
    "_41040_",
    "_41041_",
    "_41042_",
    "_41043_",
    "_41044_",
    "_41045_",
    "_41046_",
    "_41047_",
    "_41048_",
    "_41049_",
    "_41050_",
    "_41051_",
    "_41052_",
    "_41053_",
    "_41054_",
    "_41055_",
    "_41056_",
    "_41057_",
    "_41058_",
    "_41059_",
    "_41060_",
    "_41061_",
    "_41062_",
    "_41063_",
    "_41064_",
    "_41065_",
    "_41066_",
    "_41067_",
    "_41068_",
    "_41069_",
    "_41070_",
    "_41071_",
    "_41072_",
    "_41073_",
    "_41074_",
    "_41075_",
    "_41076_",
    "_41077_",
    "_41078_",
    "_41079_",
    "_41080_",
    "_41081_",
    "_41082_",
    "_41083_",
    "_41084_",
    "_41085_",
    "_41086_",
    "_41087_",
    "_41088_",
    "_41089_",
    "_41090_",
    "_41091_",
    "_41092_",
    "_41093_",
    "_41094_",
    "_41095_",
    "_41096_",
    "_41097_",
    "_41098_",
    "_41099_",
    "_41100_",
    "_41101_",
    "_41102_",
    "_41103_",
    "_41104_",
    "_41105_",
    "_41106_",
    "_41107_",
    "_41108_",
    "_41109_",
    "_41110_",
    "_41111_",
    "_41112_",
    "_41113_",
    "_41114_",
    "_41115_",
    "_41116_",
    "_41117_",
    "_41118_",
    "_41119_",
    "_41120_",
    "_41121_",
    "_41122_",
    "_41123_",
    "_41124_",
    "_41125_",
    "_41126_",
    "_41127_",
    "_41129_",
    "_41130_",
    "_41131_",
    "_41132_",
    "_41133_",
    "_41134_",
    "_41135_",
    "_41136_",
    "_41137_",
    "_41138_",
    "_41139_",
    "_41140_",
    "_41141_",
    "_41142_",
    "_41143_",
    "_41144_",
    "_41145_",
    "_41146_",
    "_41147_",
    "_41148_",
    "_41149_",
    "_41150_",
    "_41151_",
    "_41152_",
    "_41153_",
    "_41154_",
    "_41155_",
    "_41156_",
    "_41157_",
    "_41158_",
    "_41159_",
    "_41160_",
    "_41161_",
    "_41162_",
    "_41163_",
    "_41164_",
    "_41165_",
    "_41166_",
    "_41167_",
    "_41168_",
    "_41169_",
    "_41170_",
    "_41171_",
    "_41172_",
    "_41173_",
    "_41174_",
    "_41175_",
    "_41176_",
    "_41177_",
    "_41178_",
    "_41179_",
    "_41180_",
    "_41181_",
    "_41182_",
    "_41183_",
    "_41184_",
    "_41185_",
    "_41186_",
    "_41187_",
    "_41188_",
    "_41189_",
    "_41190_",
    "_41191_",
    "_41192_",
    "_41193_",
    "_41194_",
    "_41195_",
    "_41196_",
    "_41197_",
    "_41198_",
    "_41199_",
    "_41200_",
    "_41201_",
    "_41202_",
    "_41203_",
    "_41204_",
    "_41205_",
    "_41206_",
    "_41207_",
    "_41208_",
    "_41209_",
    "_41210_",
    "_41211_",
    "_41212_",
    "_41213_",
    "_41214_",
    "_41215_",
    "_41216_",
    "_41217_",
    "_41218_",
    "_41219_",
    "_41220_",
    "_41221_",
    "_41222_",
    "_41223_",
    "_41224_",
    "_41225_",
    "_41226_",
    "_41227_",
    "_41228_",
    "_41229_",
    "_41230_",
    "_41231_",
    "_41232_",
    "_41233_",
    "_41234_",
    "_41235_",
    "_41236_",
    "_41237_",
    "_41238_",
    "_41239_",
    "_41240_",
    "_41241_",
    "_41242_",
    "_41243_",
    "_41244_",
    "_41245_",
    "_41246_",
    "_41247_",
    "_41248_",
    "_41249_",
    "_41250_",
    "_41251_",
    "_41252_",
    "_41253_",
    "_41254_",
    "_41255_",
    "_41256_",
    "_41257_",
    "_41258_",
    "_41259_",
    "_41260_",
    "_41261_",
    "_41262_",
    "_41263_",
    "_41264_",
    "_41265_",
    "_41266_",
    "_41267_",
    "_41268_",
    "_41269_",
    "_41270_",
    "_41271_",
    "_41272_",
    "_41273_",
    "_41274_",
    "_41275_",
    "_41276_",
    "_41277_",
    "_41278_",
    "_41279_",
    "_41280_",
    "_41281_",
    "_41282_",
    "_41283_",
    "_41284_",
    "_41285_",
    "_41286_",
    "_41287_",
    "_41288_",
    "_41289_",
    "_41290_",
    "_41291_",
    "_41292_",
    "_41293_",
    "_41294_",
    "_41295_",
    "_41296_",
    "_41297_",
    "_41298_",
    "_41299_",
    "_41300_",
    "_41301_",
    "_41302_",
    "_41303_",
    "_41304_",
    "_41305_",
    "_41306_",
    "_41307_",
    "_41308_",
    "_41309_",
    "_41310_",
    "_41311_",
    "_41312_",
    "_41313_",
    "_41314_",
    "_41315_",
    "_41316_",
    "_41317_",
    "_41318_",
    "_41319_",
    "_41320_",
    "_41321_",
    "_41322_",
    "_41323_",
    "_41324_",
    "_41325_",
    "_41326_",
    "_41327_",
    "_41328_",
    "_41329_",
    "_41330_",
    "_41331_",
    "_41332_",
    "_41333_",
    "_41334_",
    "_41335_",
    "_41336_",
    "_41337_",
    "_41338_",
    "_41339_",
    "_41340_",
    "_41341_",
    "_41342_",
    "_41343_",
    "_41344_",
    "_41345_",
    "_41346_",
    "_41347_",
    "_41348_",
    "_41350_",
    "_41351_",
    "_41352_",
    "_41353_",
    "_41354_",
    "_41355_",
    "_41356_",
    "_41357_",
    "_41358_",
    "_41359_",
    "_41360_",
    "_41361_",
    "_41362_",
    "_41363_",
    "_41364_",
    "_41365_",
    "_41366_",
    "_41367_",
    "_41368_",
    "_41369_",
    "_41370_",
    "_41371_",
    "_41372_",
    "_41373_",
    "_41374_",
    "_41375_",
    "_41376_",
    "_41377_",
    "_41378_",
    "_41379_",
    "_41380_",
    "_41381_",
    "_41382_",
    "_41383_",
    "_41384_",
    "_41385_",
    "_41386_",
    "_41387_",
    "_41388_",
    "_41389_",
    "_41390_",
    "_41391_",
    "_41392_",
    "_41393_",
    "_41394_",
    "_41395_",
    "_41396_",
    "_41397_",
    "_41398_",
    "_41399_",
    "_41400_",
    "_41401_",
    "_41402_",
    "_41403_",
    "_41404_",
    "_41405_",
    "_41406_",
    "_41407_",
    "_41408_",
    "_41409_",
    "_41410_",
    "_41411_",
    "_41412_",
    "_41413_",
    "_41414_",
    "_41415_",
    "_41416_",
    "_41417_",
    "_41418_",
    "_41419_",
    "_41420_",
    "_41421_",
    "_41422_",
    "_41423_",
    "_41424_",
    "_41425_",
    "_41426_",
    "_41427_",
    "_41428_",
    "_41429_",
    "_41430_",
    "_41431_",
    "_41432_",
    "_41433_",
    "_41434_",
    "_41435_",
    "_41436_",
    "_41437_",
    "_41438_",
    "_41439_",
    "_41440_",
    "_41441_",
    "_41442_",
    "_41443_",
    "_41444_",
    "_41445_",
    "_41446_",
    "_41447_",
    "_41448_",
    "_42239_",
    "_42240_",
    "_42241_",
    "_42242_",
    "_42243_",
    "_42244_",
    "_42245_",
    "_42246_",
    "_42247_",
    "_42248_",
    "_42249_",
    "_42250_",
    "_42251_",
    "_42252_",
    "_42253_",
    "_42254_",
    "_42255_",
    "_42256_",
    "_42257_",
    "_42258_",
    "_42259_",
    "_42260_",
    "_42261_",
    "_42262_",
    "_42263_",
    "_51111_",
    "_51112_",
    "_51113_",
    "_51114_",
    "_51115_",
    "_51116_",
    "_51117_",
    "_51118_",
    "_51119_",
    "_51120_",
    "_51121_",
    "_51122_",
    "_51123_",
    "_51124_",
    "_51125_",
    "_51126_",
    "_51127_",
    "_51128_",
    "_51129_",
    "_51130_",
    "_51131_",
    "_51132_",
    "_51133_",
    "_51134_",
    "_51135_",
    "_51136_",
    "_51137_",
    "_51138_",
    "_51139_",
    "_51140_",
    "_51141_",
    "_51142_",
    "_51143_",
    "_51144_",
    "_51145_",
    "_51146_",
    "_51147_",
    "_51148_",
    "_51149_",
    "_51150_",
    "_51151_",
    "_51152_",
    "_51153_",
    "_51154_",
    "_51155_",
    "_51156_",
    "_51157_",
    "_51158_",
    "_51159_",
    "_51160_",
    "_51161_",
    "_51162_",
    "_51163_",
    "_51164_",
    "_51165_",
    "_51166_",
    "_51167_",
    "_51168_",
    "_51169_",
    "_51170_",
    "_51171_",
    "_51172_",
    "_51173_",
    "_51174_",
    "_51175_",
    "_51176_",
    "_51177_",
    "_51178_",
    "_51179_",
    "_51180_",
    "_51181_",
    "_51182_",
    "_51183_",
    "_51184_",
    "_51185_",
    "_51186_",
    "_51187_",
    "_51188_",
    "_51189_",
    "_51190_",
    "_51191_",
    "_51192_",
    "_51193_",
    "_51194_",
    "_51195_",
    "_51196_",
    "_51197_",
    "_51198_",
    "_51199_",
    "_51200_",
    "_51201_",
    "_51202_",
    "_51203_",
    "_51204_",
    "_51205_",
    "_51206_",
    "_51207_",
    "_51208_",
    "_51209_",
    "_51210_",
    "_51211_",
    "_51212_",
    "_51213_",
    "_51214_",
    "_51215_",
    "_51216_",
    "_51217_",
    "_51218_",
    "_51219_",
    "_51220_",
    "_51221_",
    "_51222_",
    "_51223_",
    "_51224_",
    "_51225_",
    "_51226_",
    "_51227_",
    "_51228_",
    "_51229_",
    "_51230_",
    "_51231_",
    "_51232_",
    "_51233_",
    "_51234_",
    "_51235_",
    "_51236_",
    "_51237_",
    "_51238_",
    "_51239_",
    "_51240_",
    "_51241_",
    "_51242_",
    "_51243_",
    "_51244_",
    "_51245_",
    "_51246_",
    "_51247_",
    "_51248_",
    "_51249_",
    "_51250_",
    "_51251_",
    "_51252_",
    "_51253_",
    "_51254_",
    "_51255_",
    "_51256_",
    "_51257_",
    "_51258_",
    "_51259_",
    "_51260_",
    "_51261_",
    "_51262_",
    "_51263_",
    "_51264_",
    "_51265_",
    "_51266_",
    "_51267_",
    "_51268_",
    "_51269_",
    "_51270_",
    "_51271_",
    "_51272_",
    "_51273_",
    "_51274_",
    "_51275_",
    "_51276_",
    "_51277_",
    "_51278_",
    "_51279_",
    "_51280_",
    "_51281_",
    "_51282_",
    "_51283_",
    "_51284_",
    "_51285_",
    "_51286_",
    "_51287_",
    "_51288_",
    "_51289_",
    "_51290_",
    "_51291_",
    "_51292_",
    "_51293_",
    "_51294_",
    "_51295_",
    "_51296_",
    "_51297_",
    "_51298_",
    "_51299_",
    "_51300_",
    "_51301_",
    "_51302_",
    "_51303_",
    "_51304_",
    "_51305_",
    "_51306_",
    "_51307_",
    "_51308_",
    "_51309_",
    "_51310_",
    "_51311_",
    "_51312_",
    "_51313_",
    "_51314_",
    "_51315_",
    "_51316_",
    "_51317_",
    "_51318_",
    "_51319_",
    "_51320_",
    "_51321_",
    "_51322_",
    "_51323_",
    "_51324_",
    "_51325_",
    "_51326_",
    "_51327_",
    "_51328_",
    "_51329_",
    "_51330_",
    "_51331_",
    "_51332_",
    "_51333_",
    "_51334_",
    "_51335_",
    "_51336_",
    "_51337_",
    "_51338_",
    "_51339_",
    "_51340_",
    "_51341_",
    "_51342_",
    "_51343_",
    "_51344_",
    "_51345_",
    "_51346_",
    "_51347_",
    "_51348_",
    "_51349_",
    "_51350_",
    "_51351_",
    "_51352_",
    "_51353_",
    "_51354_",
    "_51355_",
    "_51356_",
    "_51357_",
    "_51358_",
    "_51359_",
    "_51360_",
    "_51361_",
    "_51362_",
    "_51363_",
    "_51364_",
    "_51365_",
    "_51366_",
    "_51367_",
    "_51368_",
    "_51369_",
    "_51370_",
    "_51371_",
    "_51372_",
    "_51373_",
    "_51374_",
    "_51375_",
    "_51376_",
    "_51377_",
    "_51378_",
    "_51379_",
    "_51380_",
    "_51381_",
    "_51382_",
    "_51383_",
    "_51384_",
    "_51385_",
    "_51386_",
    "_51387_",
    "_51388_",
    "_51389_",
    "_51390_",
    "_51391_",
    "_51392_",
    "_51393_",
    "_51394_",
    "_51395_",
    "_51396_",
    "_51397_",
    "_51398_",
    "_51399_",
    "_51400_",
    "_51401_",
    "_51402_",
    "_51403_",
    "_51404_",
    "_51405_",
    "_51406_",
    "_51407_",
    "_51408_",
    "_51409_",
    "_51410_",
    "_51411_",
    "_51412_",
    "_51413_",
    "_51414_",
    "_51415_",
    "_51416_",
    "_51417_",
    "_51418_",
    "_51419_",
    "_51420_",
    "_51421_",
    "_51422_",
    "_51423_",
    "_51424_",
    "_51425_",
    "_51426_",
    "_51427_",
    "_51428_",
    "_51429_",
    "_51430_",
    "_51431_",
    "_51432_",
    "_51433_",
    "_51434_",
    "_51435_",
    "_51436_",
    "_51437_",
    "_51438_",
    "_51439_",
    "_51440_",
    "_51441_",
    "_51442_",
    "_51443_",
    "_51444_",
    "_51445_",
    "_51446_",
    "_51447_",
    "_51448_",
    "_51449_",
    "_51450_",
    "_51451_",
    "_51452_",
    "_51453_",
    "_51454_",
    "_51455_",
    "_51456_",
    "_51457_",
    "_51458_",
    "_51459_",
    "_51460_",
    "_51461_",
    "_51462_",
    "_51463_",
    "_51464_",
    "_51465_",
    "_51466_",
    "_51467_",
    "_51468_",
    "_51469_",
    "_51470_",
    "_51471_",
    "_51472_",
    "_51473_",
    "_51474_",
    "_51475_",
    "_51476_",
    "_51477_",
    "_51478_",
    "_51479_",
    "_51480_",
    "_51481_",
    "_51482_",
    "_51483_",
    "_51484_",
    "_51485_",
    "_51486_",
    "_51487_",
    "_51488_",
    "_51489_",
    "_51490_",
    "_51491_",
    "_51492_",
    "_51493_",
    "_51494_",
    "_51495_",
    "_51496_",
    "_51497_",
    "_51498_",
    "_51499_",
    "_51500_",
    "_51501_",
    "_51502_",
    "_51503_",
    "_51504_",
    "_51505_",
    "_51506_",
    "_51507_",
    "_51508_",
    "_51509_",
    "_51510_",
    "_51511_",
    "_51512_",
    "_51513_",
    "_51514_",
    "_51515_",
    "_51516_",
    "_51517_",
    "_51518_",
    "_51519_",
    "_51520_",
    "_51521_",
    "_51522_",
    "_51523_",
    "_51524_",
    "_51525_",
    "_51526_",
    "_51527_",
    "_51528_",
    "_51529_",
    "_51530_",
    "_51531_",
    "_51532_",
    "_51533_",
    "_51534_",
    "_51535_",
    "_51536_",
    "_51537_",
    "_51538_",
    "_51539_",
    "_51540_",
    "_51541_",
    "_51542_",
    "_51543_",
    "_51544_",
    "_51545_",
    "_51546_",
    "_51547_",
    "_51548_",
    "_51549_",
    "_51550_",
    "_51551_",
    "_51552_",
    "_51553_",
    "_51554_",
    "_51555_",
    "_51556_",
    "_51557_",
    "_51558_",
    "_51559_",
    "_51560_",
    "_51561_",
    "_51562_",
    "_51563_",
    "_51564_",
    "_51565_",
    "_51566_",
    "_51567_",
    "_51568_",
    "_51569_",
    "_51570_",
    "_51571_",
    "_51572_",
    "_51573_",
    "_51574_",
    "_51575_",
    "_51576_",
    "_51577_",
    "_51578_",
    "_51579_",
    "_51581_",
    "_51582_",
    "_51583_",
    "_51584_",
    "_51585_",
    "_51586_",
    "_51587_",
    "_51588_",
    "_51589_",
    "_51590_",
    "_51591_",
    "_51592_",
    "_51593_",
    "_51594_",
    "_51595_",
    "_51596_",
    "_51597_",
    "_51598_",
    "_51599_",
    "_51600_",
    "_51601_",
    "_51602_",
    "_51603_",
    "_51604_",
    "_51605_",
    "_51606_",
    "_51607_",
    "_51608_",
    "_51609_",
    "_51610_",
    "_51611_",
    "_51612_",
    "_51613_",
    "_51614_",
    "_51615_",
    "_51616_",
    "_51617_",
    "_51618_",
    "_51619_",
    "_51620_",
    "_51621_",
    "_51622_",
    "_51623_",
    "_51624_",
    "_51625_",
    "_51626_",
    "_51627_",
    "_51628_",
    "_51629_",
    "_51630_",
    "_51631_",
    "_51632_",
    "_51633_",
    "_51634_",
    "_51635_",
    "_51636_",
    "_51637_",
    "_51638_",
    "_51639_",
    "_51640_",
    "_51641_",
    "_51642_",
    "_51643_",
    "_51644_",
    "_51645_",
    "_51646_",
    "_51647_",
    "_51648_",
    "_51649_",
    "_51650_",
    "_51651_",
    "_51652_",
    "_51653_",
    "_51654_",
    "_51655_",
    "_51656_",
    "_51657_",
    "_51658_",
    "_51659_",
    "_51660_",
    "_51661_",
    "_51662_",
    "_51663_",
    "_51664_",
    "_51665_",
    "_51666_",
    "_51667_",
    "_51668_",
    "_51669_",
    "_51670_",
    "_51671_",
    "_51672_",
    "_51673_",
    "_51674_",
    "_51675_",
    "_51676_",
    "_51677_",
    "_51678_",
    "_51679_",
    "_51680_",
    "_51681_",
    "_51682_",
    "_51683_",
    "_51684_",
    "_51685_",
    "_51686_",
    "_51687_",
    "_51688_",
    "_51689_",
    "_51690_",
    "_51691_",
    "_51692_",
    "_51693_",
    "_51694_",
    "_51695_",
    "_51696_",
    "_51697_",
    "_51698_",
    "_51699_",
    "_51700_",
    "_51701_",
    "_51702_",
    "_51703_",
    "_51704_",
    "_51705_",
    "_51706_",
    "_51707_",
    "_51708_",
    "_51709_",
    "_51710_",
    "_51711_",
    "_51712_",
    "_51713_",
    "_51714_",
    "_51715_",
    "_51716_",
    "_51717_",
    "_51718_",
    "_51719_",
    "_51720_",
    "_51721_",
    "_51722_",
    "_51723_",
    "_51724_",
    "_51725_",
    "_51726_",
    "_51727_",
    "_51728_",
    "_51729_",
    "_51730_",
    "_51731_",
    "_51732_",
    "_51733_",
    "_51734_",
    "_51735_",
    "_51736_",
    "_51737_",
    "_51738_",
    "_51739_",
    "_51740_",
    "_51741_",
    "_51742_",
    "_51743_",
    "_51744_",
    "_51745_",
    "_51746_",
    "_51747_",
    "_51748_",
    "_51749_",
    "_51750_",
    "_51751_",
    "_51752_",
    "_51753_",
    "_51754_",
    "_51755_",
    "_51756_",
    "_51757_",
    "_51758_",
    "_51759_",
    "_51760_",
    "_51761_",
    "_51762_",
    "_51763_",
    "_51764_",
    "_51765_",
    "_51766_",
    "_51767_",
    "_51768_",
    "_51769_",
    "_51770_",
    "_51771_",
    "_51772_",
    "_51773_",
    "_51774_",
    "_51775_",
    "_51776_",
    "_51777_",
    "_51778_",
    "_51779_",
    "_51780_",
    "_51781_",
    "_51782_",
    "_51783_",
    "_51784_",
    "_51785_",
    "_51786_",
    "_51787_",
    "_51788_",
    "_51789_",
    "_51790_",
    "_51791_",
    "_51792_",
    "_51793_",
    "_51794_",
    "_51795_",
    "_51796_",
    "_51797_",
    "_51798_",
    "_51799_",
    "_51800_",
    "_51801_",
    "_51802_",
    "_51803_",
    "_51804_",
    "_51805_",
    "_51806_",
    "_51807_",
    "_51808_",
    "_51809_",
    "_51810_",
    "_51811_",
    "_51812_",
    "_51813_",
    "_51814_",
    "_51815_",
    "_51816_",
    "_51817_",
    "_51818_",
    "_51819_",
    "_51820_",
    "_51821_",
    "_51822_",
    "_51823_",
    "_51824_",
    "_51825_",
    "_51826_",
    "_51827_",
    "_51828_",
    "_51829_",
    "_51830_",
    "_51831_",
    "_51832_",
    "_51833_",
    "_51834_",
    "_51835_",
    "_51836_",
    "_51837_",
    "_51838_",
    "_51839_",
    "_51840_",
    "_51841_",
    "_51842_",
    "_51843_",
    "_51844_",
    "_51845_",
    "_51846_",
    "_51847_",
    "_51848_",
    "_51849_",
    "_51850_",
    "_51851_",
    "_51852_",
    "_51853_",
    "_51854_",
    "_51855_",
    "_51856_",
    "_51857_",
    "_51858_",
    "_51859_",
    "_51860_",
    "_51861_",
    "_51862_",
    "_51863_",
    "_51864_",
    "_51865_",
    "_51866_",
    "_51867_",
    "_51869_",
    "_51870_",
    "_51871_",
    "_51872_",
    "_51873_",
    "_51874_",
    "_51875_",
    "_51876_",
    "_51877_",
    "_51881_",
    "_51882_",
    "_51883_",
    "_51884_",
    "_51885_",
    "_51886_",
    "_51887_",
    "_51888_",
    "_51889_",
    "_51890_",
    "_51891_",
    "_51892_",
    "_51893_",
    "_51894_",
    "_51895_",
    "_51896_",
    "_51897_",
    "_51898_",
    "_51899_",
    "_51900_",
    "_51901_",
    "_51902_",
    "_51903_",
    "_51904_",
    "_51905_",
    "_51906_",
    "_51907_",
    "_51908_",
    "_51909_",
    "_51910_",
    "_51911_",
    "_51912_",
    "_51913_",
    "_51914_",
    "_51915_",
    "_51916_",
    "_51917_",
    "_51918_",
    "_51919_",
    "_51920_",
    "_51921_",
    "_51922_",
    "_51923_",
    "_51924_",
    "_51925_",
    "_51926_",
    "_51927_",
    "_51928_",
    "_51929_",
    "_51930_",
    "_51931_",
    "_51932_",
    "_51933_",
    "_51934_",
    "_51935_",
    "_51936_",
    "_51937_",
    "_51938_",
    "_51939_",
    "_51940_",
    "_51941_",
    "_51942_",
    "_51943_",
    "_51944_",
    "_51945_",
    "_51946_",
    "_51947_",
    "_51948_",
    "_51949_",
    "_51950_",
    "_51951_",
    "_51952_",
    "_51953_",
    "_51954_",
    "_51955_",
    "_51956_",
    "_51957_",
    "_51958_",
    "_51959_",
    "_51960_",
    "_51961_",
    "_51962_",
    "_51963_",
    "_51964_",
    "_51965_",
    "_51966_",
    "_51967_",
    "_51968_",
    "_51969_",
    "_51970_",
    "_51971_",
    "_51972_",
    "_51973_",
    "_51974_",
    "_51975_",
    "_51976_",
    "_51977_",
    "_51978_",
    "_51979_",
    "_51980_",
    "_51981_",
    "_51982_",
    "_51983_",
    "_51984_",
    "rebuffer1131",
    "rebuffer1168",
    "rebuffer1169",
    "rebuffer1171",
    "rebuffer1226",
    "rebuffer1229",
    "rebuffer1237",
    "rebuffer1243",
    "rebuffer1245",
    "rebuffer1250",
    "rebuffer1251",
    "rebuffer1252",
    "rebuffer1253",
    "rebuffer1254",
    "rebuffer1263",
    "rebuffer1267",
    "rebuffer1270",
    "rebuffer1272",
    "rebuffer1308",
    "rebuffer1309",
    "rebuffer1592",
    "rebuffer1593",
    "rebuffer1655",
    "rebuffer1793",
    "rebuffer1794",
    "rebuffer1795",
    "rebuffer3712",
    "rebuffer3784",
    "rebuffer3790",
    "rebuffer3839",
    "rebuffer3840",
    "rebuffer3841",
    "rebuffer3842",
    "rebuffer3858",
    "rebuffer3877",
    "rebuffer4171",
    "rebuffer4173",
    "rebuffer4175",
    "rebuffer4196",
    "rebuffer4197",
    "rebuffer4202",
    "rebuffer5027",
    "rebuffer5031",
    "rebuffer956",
    "rebuffer969",
    "rebuffer977",
    "u_adapt.increments[0]$_DFF_P_",
    "u_adapt.increments[1]$_DFF_P_",
    "u_adapt.increments[2]$_DFF_P_",
    "u_adapt.increments[3]$_DFF_P_",
    "u_adapt.increments[4]$_DFF_P_",
    "u_adapt.increments[5]$_DFF_P_",
    "u_adapt.increments[6]$_DFF_P_",
    "u_adapt.increments[7]$_DFF_P_",
    "u_adapt.increments[8]$_DFF_P_",
]
