# Written by eco/frozen_except.py from the change lists of the ECO
# stages (make eco-frozen); the names are those of the database.

[frozen]
start  = "build/flow/results/asap7/prach/base/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "release 1.1 is a functional ECO on the 1.0 routed database; only the listed cells differ, each group with its reason below"
except = [
  # 482 cells left without a load by the patch and removed
  '_149360_',
  '_149399_',
  '_149400_',
  '_149401_',
  '_149402_',
  '_149404_',
  '_149405_',
  '_149406_',
  '_149407_',
  '_149409_',
  '_149410_',
  '_149411_',
  '_149414_',
  '_149415_',
  '_149416_',
  '_149422_',
  '_149423_',
  '_149424_',
  '_149427_',
  '_149428_',
  '_149429_',
  '_149430_',
  '_149432_',
  '_149433_',
  '_149434_',
  '_149437_',
  '_149438_',
  '_149439_',
  '_149444_',
  '_149445_',
  '_149446_',
  '_149450_',
  '_149451_',
  '_149452_',
  '_149453_',
  '_149455_',
  '_149456_',
  '_149457_',
  '_149458_',
  '_149460_',
  '_149461_',
  '_149462_',
  '_149463_',
  '_149465_',
  '_149466_',
  '_149467_',
  '_149468_',
  '_149470_',
  '_149471_',
  '_149472_',
  '_149477_',
  '_149478_',
  '_149479_',
  '_149482_',
  '_149483_',
  '_149484_',
  '_149487_',
  '_149488_',
  '_149489_',
  '_149492_',
  '_149493_',
  '_149494_',
  '_149495_',
  '_149498_',
  '_149499_',
  '_149500_',
  '_149504_',
  '_149505_',
  '_149506_',
  '_149509_',
  '_149510_',
  '_149511_',
  '_149514_',
  '_149515_',
  '_149516_',
  '_149517_',
  '_149519_',
  '_149520_',
  '_149521_',
  '_149524_',
  '_149525_',
  '_149526_',
  '_149531_',
  '_149532_',
  '_149533_',
  '_149536_',
  '_149537_',
  '_149538_',
  '_149539_',
  '_149541_',
  '_149542_',
  '_149543_',
  '_149544_',
  '_149546_',
  '_149547_',
  '_149548_',
  '_149549_',
  '_149552_',
  '_149553_',
  '_149554_',
  '_149555_',
  '_149558_',
  '_149559_',
  '_149560_',
  '_149563_',
  '_149564_',
  '_149565_',
  '_152069_',
  '_152103_',
  '_152109_',
  '_152110_',
  '_152111_',
  '_152112_',
  '_152113_',
  '_152114_',
  '_152115_',
  '_152116_',
  '_152117_',
  '_152118_',
  '_152119_',
  '_152120_',
  '_152121_',
  '_152122_',
  '_152123_',
  '_152125_',
  '_152126_',
  '_152127_',
  '_152128_',
  '_152130_',
  '_152132_',
  '_152133_',
  '_152134_',
  '_152135_',
  '_152136_',
  '_152137_',
  '_152138_',
  '_152139_',
  '_152140_',
  '_152141_',
  '_152142_',
  '_152143_',
  '_152144_',
  '_152145_',
  '_152146_',
  '_152147_',
  '_152148_',
  '_152149_',
  '_152150_',
  '_152151_',
  '_152152_',
  '_152153_',
  '_152154_',
  '_152155_',
  '_152156_',
  '_152158_',
  '_152159_',
  '_152160_',
  '_152161_',
  '_152162_',
  '_152163_',
  '_152164_',
  '_152165_',
  '_152166_',
  '_152167_',
  '_152168_',
  '_152169_',
  '_152170_',
  '_152171_',
  '_152172_',
  '_152173_',
  '_152174_',
  '_152175_',
  '_152176_',
  '_152177_',
  '_152179_',
  '_152180_',
  '_152181_',
  '_152182_',
  '_152184_',
  '_152186_',
  '_152187_',
  '_152188_',
  '_152189_',
  '_152190_',
  '_152191_',
  '_152192_',
  '_152193_',
  '_152194_',
  '_152195_',
  '_152196_',
  '_152197_',
  '_152198_',
  '_152199_',
  '_152200_',
  '_152201_',
  '_152202_',
  '_152203_',
  '_152204_',
  '_152205_',
  '_152206_',
  '_152207_',
  '_152208_',
  '_152209_',
  '_152210_',
  '_152212_',
  '_152213_',
  '_152214_',
  '_152215_',
  '_152216_',
  '_152217_',
  '_152218_',
  '_152219_',
  '_152220_',
  '_152221_',
  '_152222_',
  '_152223_',
  '_152224_',
  '_152225_',
  '_152226_',
  '_152227_',
  '_152228_',
  '_152229_',
  '_152230_',
  '_152231_',
  '_152233_',
  '_152234_',
  '_152235_',
  '_152236_',
  '_152238_',
  '_152240_',
  '_152241_',
  '_152242_',
  '_152243_',
  '_152244_',
  '_152245_',
  '_152246_',
  '_152247_',
  '_152248_',
  '_152249_',
  '_152250_',
  '_152251_',
  '_152252_',
  '_152253_',
  '_152254_',
  '_152255_',
  '_152256_',
  '_152257_',
  '_152258_',
  '_152259_',
  '_152260_',
  '_152261_',
  '_152262_',
  '_152263_',
  '_152264_',
  '_152266_',
  '_152267_',
  '_152268_',
  '_152270_',
  '_152271_',
  '_152272_',
  '_152273_',
  '_157080_',
  '_157081_',
  '_157084_',
  '_157085_',
  '_157086_',
  '_157088_',
  '_157090_',
  '_157091_',
  '_157092_',
  '_157093_',
  '_157094_',
  '_157099_',
  '_157100_',
  '_157105_',
  '_157106_',
  '_157109_',
  '_157110_',
  '_157115_',
  '_157116_',
  '_159576_',
  '_159577_',
  '_159579_',
  '_159580_',
  '_159581_',
  '_159582_',
  '_159583_',
  '_159584_',
  '_159585_',
  '_159586_',
  '_159587_',
  '_159588_',
  '_159590_',
  '_159726_',
  '_159727_',
  '_159779_',
  '_159780_',
  '_159829_',
  '_159830_',
  '_159831_',
  '_159881_',
  '_159882_',
  '_159883_',
  '_159930_',
  '_159931_',
  '_159932_',
  '_159985_',
  '_159986_',
  '_159987_',
  '_160036_',
  '_160037_',
  '_160038_',
  '_160088_',
  '_160089_',
  '_160090_',
  '_160139_',
  '_160140_',
  '_160141_',
  '_160188_',
  '_160189_',
  '_160190_',
  '_160191_',
  '_160192_',
  '_160194_',
  '_160195_',
  '_160196_',
  '_160197_',
  '_160199_',
  '_160200_',
  '_160201_',
  '_160202_',
  '_160203_',
  '_160204_',
  '_160268_',
  '_160269_',
  '_160270_',
  '_160271_',
  '_160273_',
  '_160274_',
  '_160275_',
  '_160276_',
  '_160277_',
  '_160330_',
  '_160331_',
  '_160332_',
  '_160335_',
  '_160336_',
  '_160339_',
  '_160340_',
  '_160341_',
  '_160400_',
  '_160402_',
  '_160413_',
  '_160414_',
  '_160437_',
  '_160460_',
  '_160461_',
  '_160462_',
  '_160463_',
  '_160464_',
  '_160468_',
  '_160469_',
  '_160470_',
  '_160471_',
  '_160473_',
  '_160477_',
  '_160478_',
  '_160479_',
  '_160480_',
  '_160482_',
  '_160506_',
  '_160531_',
  '_160532_',
  '_160534_',
  '_160535_',
  '_160536_',
  '_160537_',
  '_160538_',
  '_160603_',
  '_160604_',
  '_160605_',
  '_160606_',
  '_160607_',
  '_160608_',
  '_160609_',
  '_160610_',
  '_160611_',
  '_160612_',
  '_160613_',
  '_160614_',
  '_160618_',
  '_160619_',
  '_160620_',
  '_160643_',
  '_160666_',
  '_160667_',
  '_160668_',
  '_160669_',
  '_160670_',
  '_160671_',
  '_160674_',
  '_160675_',
  '_160676_',
  '_160677_',
  '_160678_',
  '_160679_',
  '_160680_',
  '_160683_',
  '_160684_',
  '_160685_',
  '_160733_',
  '_160734_',
  '_160735_',
  '_160736_',
  '_160738_',
  '_160739_',
  '_160740_',
  '_160742_',
  '_160743_',
  '_160744_',
  '_160745_',
  '_160746_',
  '_160772_',
  '_160796_',
  '_160797_',
  '_160798_',
  '_160799_',
  '_160800_',
  '_160801_',
  '_160802_',
  '_160803_',
  '_160806_',
  '_160807_',
  '_160808_',
  '_160809_',
  '_160811_',
  '_160812_',
  '_160813_',
  '_160814_',
  '_160815_',
  '_160838_',
  '_160861_',
  '_160862_',
  '_160863_',
  '_160864_',
  '_160865_',
  '_160866_',
  '_160867_',
  '_194828_',
  '_194829_',
  '_194830_',
  '_194831_',
  '_194832_',
  '_195435_',
  '_195436_',
  '_195437_',
  '_195448_',
  '_195450_',
  '_195452_',
  '_195453_',
  '_195454_',
  '_195455_',
  '_195456_',
  '_195457_',
  '_195672_',
  '_195673_',
  '_195674_',
  '_195675_',
  '_195676_',
  '_196435_',
  '_196450_',
  '_196451_',
  '_196452_',
  '_196453_',
  '_197023_',
  '_197024_',
  '_197025_',
  '_197026_',
  'place13301',
  'place13352',
  'place13753',
  'place13842',
  # 74 cells added as the patch's flip-flops, each on the nearest leaf of its own gate's tree
  'long_detector.fold_1$_SDFF_PN0_',
  'long_detector.fold_2$_SDFF_PN0_',
  'long_detector.fold_high_equal$_DFF_P_',
  'long_detector.fold_high_greater$_DFF_P_',
  'long_detector.fold_low_greater$_DFF_P_',
  'registers.long_floor\[0\]$_SDFFE_PN0P_',
  'registers.long_floor\[10\]$_SDFFE_PN0P_',
  'registers.long_floor\[11\]$_SDFFE_PN0P_',
  'registers.long_floor\[12\]$_SDFFE_PN0P_',
  'registers.long_floor\[13\]$_SDFFE_PN0P_',
  'registers.long_floor\[14\]$_SDFFE_PN0P_',
  'registers.long_floor\[15\]$_SDFFE_PN0P_',
  'registers.long_floor\[16\]$_SDFFE_PN0P_',
  'registers.long_floor\[17\]$_SDFFE_PN0P_',
  'registers.long_floor\[18\]$_SDFFE_PN0P_',
  'registers.long_floor\[19\]$_SDFFE_PN0P_',
  'registers.long_floor\[1\]$_SDFFE_PN0P_',
  'registers.long_floor\[20\]$_SDFFE_PN0P_',
  'registers.long_floor\[21\]$_SDFFE_PN0P_',
  'registers.long_floor\[22\]$_SDFFE_PN0P_',
  'registers.long_floor\[23\]$_SDFFE_PN0P_',
  'registers.long_floor\[24\]$_SDFFE_PN0P_',
  'registers.long_floor\[25\]$_SDFFE_PN0P_',
  'registers.long_floor\[26\]$_SDFFE_PN0P_',
  'registers.long_floor\[27\]$_SDFFE_PN0P_',
  'registers.long_floor\[28\]$_SDFFE_PN0P_',
  'registers.long_floor\[29\]$_SDFFE_PN0P_',
  'registers.long_floor\[2\]$_SDFFE_PN0P_',
  'registers.long_floor\[30\]$_SDFFE_PN0P_',
  'registers.long_floor\[31\]$_SDFFE_PN0P_',
  'registers.long_floor\[3\]$_SDFFE_PN0P_',
  'registers.long_floor\[4\]$_SDFFE_PN0P_',
  'registers.long_floor\[5\]$_SDFFE_PN0P_',
  'registers.long_floor\[6\]$_SDFFE_PN0P_',
  'registers.long_floor\[7\]$_SDFFE_PN0P_',
  'registers.long_floor\[8\]$_SDFFE_PN0P_',
  'registers.long_floor\[9\]$_SDFFE_PN0P_',
  'registers.short_floor\[0\]$_SDFFE_PN0P_',
  'registers.short_floor\[10\]$_SDFFE_PN0P_',
  'registers.short_floor\[11\]$_SDFFE_PN0P_',
  'registers.short_floor\[12\]$_SDFFE_PN0P_',
  'registers.short_floor\[13\]$_SDFFE_PN0P_',
  'registers.short_floor\[14\]$_SDFFE_PN0P_',
  'registers.short_floor\[15\]$_SDFFE_PN0P_',
  'registers.short_floor\[16\]$_SDFFE_PN0P_',
  'registers.short_floor\[17\]$_SDFFE_PN0P_',
  'registers.short_floor\[18\]$_SDFFE_PN0P_',
  'registers.short_floor\[19\]$_SDFFE_PN0P_',
  'registers.short_floor\[1\]$_SDFFE_PN0P_',
  'registers.short_floor\[20\]$_SDFFE_PN0P_',
  'registers.short_floor\[21\]$_SDFFE_PN0P_',
  'registers.short_floor\[22\]$_SDFFE_PN0P_',
  'registers.short_floor\[23\]$_SDFFE_PN0P_',
  'registers.short_floor\[24\]$_SDFFE_PN0P_',
  'registers.short_floor\[25\]$_SDFFE_PN0P_',
  'registers.short_floor\[26\]$_SDFFE_PN0P_',
  'registers.short_floor\[27\]$_SDFFE_PN0P_',
  'registers.short_floor\[28\]$_SDFFE_PN0P_',
  'registers.short_floor\[29\]$_SDFFE_PN0P_',
  'registers.short_floor\[2\]$_SDFFE_PN0P_',
  'registers.short_floor\[30\]$_SDFFE_PN0P_',
  'registers.short_floor\[31\]$_SDFFE_PN0P_',
  'registers.short_floor\[3\]$_SDFFE_PN0P_',
  'registers.short_floor\[4\]$_SDFFE_PN0P_',
  'registers.short_floor\[5\]$_SDFFE_PN0P_',
  'registers.short_floor\[6\]$_SDFFE_PN0P_',
  'registers.short_floor\[7\]$_SDFFE_PN0P_',
  'registers.short_floor\[8\]$_SDFFE_PN0P_',
  'registers.short_floor\[9\]$_SDFFE_PN0P_',
  'short_detector.fold_1$_SDFF_PN0_',
  'short_detector.fold_2$_SDFF_PN0_',
  'short_detector.fold_high_equal$_DFF_P_',
  'short_detector.fold_high_greater$_DFF_P_',
  'short_detector.fold_low_greater$_DFF_P_',
]
