# Written by eco/frozen_except.py from the change lists of the ECO
# stages (make eco-frozen); the names are those of the database.

[frozen]
start  = "build/flow/results/asap7/prach/base/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "release 1.1 is a functional ECO on the 1.0 routed database; only the listed cells differ, each group with its reason below"
except = [
  # 1335 cells added by the functional patch: floor registers and the changed cones
  'eco__106838_',
  'eco__108116_',
  'eco__121538_',
  'eco__149837_',
  'eco__149838_',
  'eco__149839_',
  'eco__149840_',
  'eco__149841_',
  'eco__149842_',
  'eco__149844_',
  'eco__149845_',
  'eco__149846_',
  'eco__149847_',
  'eco__150402_',
  'eco__152392_',
  'eco__152393_',
  'eco__152394_',
  'eco__152395_',
  'eco__156044_',
  'eco__156045_',
  'eco__156046_',
  'eco__156047_',
  'eco__156048_',
  'eco__156049_',
  'eco__156050_',
  'eco__156051_',
  'eco__156052_',
  'eco__156053_',
  'eco__156054_',
  'eco__156055_',
  'eco__156056_',
  'eco__156057_',
  'eco__156058_',
  'eco__156059_',
  'eco__156060_',
  'eco__156061_',
  'eco__156062_',
  'eco__156063_',
  'eco__156064_',
  'eco__156065_',
  'eco__156066_',
  'eco__156067_',
  'eco__156068_',
  'eco__156069_',
  'eco__156070_',
  'eco__156071_',
  'eco__156072_',
  'eco__156073_',
  'eco__156074_',
  'eco__156075_',
  'eco__156076_',
  'eco__156077_',
  'eco__156078_',
  'eco__156079_',
  'eco__156080_',
  'eco__156081_',
  'eco__156082_',
  'eco__156083_',
  'eco__156084_',
  'eco__156085_',
  'eco__156086_',
  'eco__156087_',
  'eco__156088_',
  'eco__156089_',
  'eco__156090_',
  'eco__156091_',
  'eco__156092_',
  'eco__156093_',
  'eco__156094_',
  'eco__156095_',
  'eco__156096_',
  'eco__156097_',
  'eco__156098_',
  'eco__156099_',
  'eco__156100_',
  'eco__156101_',
  'eco__156102_',
  'eco__156103_',
  'eco__156104_',
  'eco__156105_',
  'eco__156106_',
  'eco__156107_',
  'eco__156108_',
  'eco__156109_',
  'eco__156110_',
  'eco__156111_',
  'eco__156112_',
  'eco__156113_',
  'eco__156114_',
  'eco__156115_',
  'eco__156116_',
  'eco__156117_',
  'eco__156118_',
  'eco__156119_',
  'eco__156120_',
  'eco__156121_',
  'eco__156122_',
  'eco__156123_',
  'eco__156124_',
  'eco__156125_',
  'eco__156126_',
  'eco__156127_',
  'eco__156128_',
  'eco__156129_',
  'eco__156130_',
  'eco__156131_',
  'eco__156132_',
  'eco__156133_',
  'eco__156134_',
  'eco__156135_',
  'eco__156136_',
  'eco__156137_',
  'eco__156138_',
  'eco__156139_',
  'eco__156140_',
  'eco__156141_',
  'eco__156142_',
  'eco__156143_',
  'eco__156144_',
  'eco__156145_',
  'eco__156146_',
  'eco__156147_',
  'eco__156148_',
  'eco__156149_',
  'eco__156150_',
  'eco__156151_',
  'eco__156152_',
  'eco__156153_',
  'eco__156154_',
  'eco__156155_',
  'eco__156156_',
  'eco__156157_',
  'eco__156158_',
  'eco__156159_',
  'eco__156160_',
  'eco__156161_',
  'eco__156162_',
  'eco__156163_',
  'eco__156164_',
  'eco__156165_',
  'eco__156166_',
  'eco__156167_',
  'eco__156168_',
  'eco__156169_',
  'eco__156170_',
  'eco__156171_',
  'eco__156172_',
  'eco__156173_',
  'eco__156174_',
  'eco__156175_',
  'eco__156176_',
  'eco__156177_',
  'eco__156178_',
  'eco__156179_',
  'eco__156180_',
  'eco__156181_',
  'eco__156182_',
  'eco__156183_',
  'eco__156184_',
  'eco__156185_',
  'eco__156186_',
  'eco__156187_',
  'eco__156188_',
  'eco__156189_',
  'eco__156190_',
  'eco__156191_',
  'eco__156192_',
  'eco__156193_',
  'eco__156194_',
  'eco__156195_',
  'eco__156196_',
  'eco__156197_',
  'eco__156198_',
  'eco__156199_',
  'eco__156200_',
  'eco__156201_',
  'eco__156202_',
  'eco__156203_',
  'eco__156204_',
  'eco__156205_',
  'eco__156206_',
  'eco__156207_',
  'eco__156208_',
  'eco__156209_',
  'eco__156210_',
  'eco__156211_',
  'eco__156212_',
  'eco__156213_',
  'eco__156214_',
  'eco__156215_',
  'eco__156216_',
  'eco__156217_',
  'eco__156218_',
  'eco__156219_',
  'eco__156220_',
  'eco__156221_',
  'eco__156222_',
  'eco__156223_',
  'eco__156224_',
  'eco__156225_',
  'eco__156226_',
  'eco__156227_',
  'eco__156228_',
  'eco__156229_',
  'eco__156230_',
  'eco__156231_',
  'eco__156232_',
  'eco__156233_',
  'eco__156234_',
  'eco__156235_',
  'eco__156236_',
  'eco__156237_',
  'eco__156238_',
  'eco__156239_',
  'eco__156240_',
  'eco__156241_',
  'eco__156242_',
  'eco__156243_',
  'eco__156244_',
  'eco__156245_',
  'eco__156246_',
  'eco__156247_',
  'eco__156248_',
  'eco__156249_',
  'eco__156250_',
  'eco__156251_',
  'eco__156252_',
  'eco__156253_',
  'eco__156254_',
  'eco__156255_',
  'eco__156256_',
  'eco__156257_',
  'eco__156258_',
  'eco__156259_',
  'eco__156260_',
  'eco__156261_',
  'eco__156262_',
  'eco__156263_',
  'eco__156264_',
  'eco__156265_',
  'eco__156266_',
  'eco__156267_',
  'eco__156268_',
  'eco__156269_',
  'eco__156270_',
  'eco__156271_',
  'eco__156272_',
  'eco__156273_',
  'eco__156274_',
  'eco__156275_',
  'eco__156276_',
  'eco__156277_',
  'eco__156278_',
  'eco__156279_',
  'eco__156281_',
  'eco__156282_',
  'eco__156283_',
  'eco__156284_',
  'eco__156285_',
  'eco__156286_',
  'eco__156287_',
  'eco__156288_',
  'eco__156289_',
  'eco__156290_',
  'eco__156291_',
  'eco__156292_',
  'eco__156293_',
  'eco__156294_',
  'eco__156295_',
  'eco__156297_',
  'eco__156298_',
  'eco__156299_',
  'eco__156300_',
  'eco__156301_',
  'eco__156302_',
  'eco__156303_',
  'eco__156304_',
  'eco__156305_',
  'eco__156306_',
  'eco__156307_',
  'eco__156308_',
  'eco__156309_',
  'eco__156310_',
  'eco__156311_',
  'eco__156312_',
  'eco__156313_',
  'eco__156314_',
  'eco__156315_',
  'eco__156316_',
  'eco__156317_',
  'eco__156318_',
  'eco__156319_',
  'eco__156320_',
  'eco__156321_',
  'eco__156322_',
  'eco__156323_',
  'eco__156324_',
  'eco__156325_',
  'eco__156326_',
  'eco__156327_',
  'eco__156328_',
  'eco__156329_',
  'eco__156330_',
  'eco__156331_',
  'eco__156332_',
  'eco__156334_',
  'eco__156335_',
  'eco__156336_',
  'eco__156337_',
  'eco__156338_',
  'eco__156339_',
  'eco__156340_',
  'eco__156341_',
  'eco__156342_',
  'eco__156343_',
  'eco__156344_',
  'eco__156345_',
  'eco__156346_',
  'eco__156347_',
  'eco__156348_',
  'eco__156350_',
  'eco__156351_',
  'eco__156352_',
  'eco__156353_',
  'eco__156354_',
  'eco__156355_',
  'eco__156356_',
  'eco__156357_',
  'eco__156358_',
  'eco__156359_',
  'eco__156360_',
  'eco__156361_',
  'eco__156362_',
  'eco__156363_',
  'eco__156364_',
  'eco__156365_',
  'eco__156366_',
  'eco__156367_',
  'eco__156368_',
  'eco__156369_',
  'eco__156370_',
  'eco__156371_',
  'eco__156372_',
  'eco__156373_',
  'eco__156374_',
  'eco__156375_',
  'eco__156376_',
  'eco__156377_',
  'eco__156378_',
  'eco__156379_',
  'eco__156380_',
  'eco__156381_',
  'eco__156382_',
  'eco__156383_',
  'eco__156384_',
  'eco__156385_',
  'eco__156386_',
  'eco__156387_',
  'eco__156388_',
  'eco__156389_',
  'eco__156390_',
  'eco__156391_',
  'eco__156392_',
  'eco__156393_',
  'eco__156394_',
  'eco__156395_',
  'eco__156396_',
  'eco__156397_',
  'eco__156398_',
  'eco__156399_',
  'eco__157639_',
  'eco__157641_',
  'eco__157642_',
  'eco__157644_',
  'eco__157645_',
  'eco__157647_',
  'eco__157648_',
  'eco__157649_',
  'eco__157650_',
  'eco__157652_',
  'eco__157654_',
  'eco__157655_',
  'eco__157656_',
  'eco__157657_',
  'eco__157658_',
  'eco__157659_',
  'eco__157660_',
  'eco__157661_',
  'eco__157662_',
  'eco__157664_',
  'eco__157665_',
  'eco__157666_',
  'eco__157667_',
  'eco__157671_',
  'eco__157672_',
  'eco__157676_',
  'eco__157677_',
  'eco__157683_',
  'eco__157684_',
  'eco__157690_',
  'eco__157691_',
  'eco__157693_',
  'eco__159637_',
  'eco__159647_',
  'eco__159655_',
  'eco__159656_',
  'eco__159659_',
  'eco__159660_',
  'eco__159661_',
  'eco__159663_',
  'eco__159665_',
  'eco__159666_',
  'eco__159668_',
  'eco__159670_',
  'eco__159672_',
  'eco__159673_',
  'eco__159674_',
  'eco__159675_',
  'eco__159677_',
  'eco__159678_',
  'eco__159679_',
  'eco__159684_',
  'eco__159685_',
  'eco__159686_',
  'eco__159687_',
  'eco__159688_',
  'eco__159694_',
  'eco__159695_',
  'eco__159697_',
  'eco__159698_',
  'eco__159699_',
  'eco__159700_',
  'eco__159701_',
  'eco__159702_',
  'eco__159705_',
  'eco__159706_',
  'eco__159707_',
  'eco__159708_',
  'eco__159715_',
  'eco__159719_',
  'eco__159723_',
  'eco__159724_',
  'eco__159725_',
  'eco__159729_',
  'eco__159741_',
  'eco__159760_',
  'eco__159765_',
  'eco__159768_',
  'eco__159774_',
  'eco__159826_',
  'eco__159862_',
  'eco__159976_',
  'eco__159978_',
  'eco__159979_',
  'eco__159980_',
  'eco__159981_',
  'eco__159982_',
  'eco__159983_',
  'eco__159984_',
  'eco__159985_',
  'eco__159986_',
  'eco__159987_',
  'eco__159988_',
  'eco__159989_',
  'eco__159990_',
  'eco__159991_',
  'eco__159992_',
  'eco__159993_',
  'eco__159994_',
  'eco__159995_',
  'eco__159996_',
  'eco__159997_',
  'eco__159998_',
  'eco__159999_',
  'eco__160000_',
  'eco__160001_',
  'eco__160002_',
  'eco__160003_',
  'eco__160004_',
  'eco__160005_',
  'eco__160006_',
  'eco__160007_',
  'eco__160008_',
  'eco__160009_',
  'eco__160010_',
  'eco__160011_',
  'eco__160012_',
  'eco__160013_',
  'eco__160014_',
  'eco__160015_',
  'eco__160016_',
  'eco__160017_',
  'eco__160018_',
  'eco__160019_',
  'eco__160020_',
  'eco__160021_',
  'eco__160022_',
  'eco__160023_',
  'eco__160024_',
  'eco__160025_',
  'eco__160026_',
  'eco__160027_',
  'eco__160028_',
  'eco__160029_',
  'eco__160030_',
  'eco__160031_',
  'eco__160032_',
  'eco__160033_',
  'eco__160034_',
  'eco__160035_',
  'eco__160036_',
  'eco__160037_',
  'eco__160038_',
  'eco__160039_',
  'eco__160040_',
  'eco__160041_',
  'eco__160042_',
  'eco__160043_',
  'eco__160044_',
  'eco__160045_',
  'eco__160046_',
  'eco__160047_',
  'eco__160048_',
  'eco__160049_',
  'eco__160050_',
  'eco__160051_',
  'eco__160052_',
  'eco__160053_',
  'eco__160054_',
  'eco__160056_',
  'eco__160057_',
  'eco__160058_',
  'eco__160059_',
  'eco__160060_',
  'eco__160061_',
  'eco__160062_',
  'eco__160063_',
  'eco__160064_',
  'eco__160065_',
  'eco__160066_',
  'eco__160067_',
  'eco__160068_',
  'eco__160069_',
  'eco__160070_',
  'eco__160071_',
  'eco__160072_',
  'eco__160073_',
  'eco__160074_',
  'eco__160075_',
  'eco__160076_',
  'eco__160077_',
  'eco__160078_',
  'eco__160079_',
  'eco__160080_',
  'eco__160081_',
  'eco__160082_',
  'eco__160083_',
  'eco__160084_',
  'eco__160085_',
  'eco__160086_',
  'eco__160087_',
  'eco__160088_',
  'eco__160089_',
  'eco__160090_',
  'eco__160091_',
  'eco__160092_',
  'eco__160093_',
  'eco__160094_',
  'eco__160095_',
  'eco__160096_',
  'eco__160097_',
  'eco__160098_',
  'eco__160099_',
  'eco__160100_',
  'eco__160101_',
  'eco__160102_',
  'eco__160103_',
  'eco__160104_',
  'eco__160105_',
  'eco__160106_',
  'eco__160107_',
  'eco__160108_',
  'eco__160109_',
  'eco__160110_',
  'eco__160111_',
  'eco__160112_',
  'eco__160113_',
  'eco__160114_',
  'eco__160115_',
  'eco__160116_',
  'eco__160117_',
  'eco__160118_',
  'eco__160119_',
  'eco__160120_',
  'eco__160121_',
  'eco__160122_',
  'eco__160123_',
  'eco__160124_',
  'eco__160125_',
  'eco__160126_',
  'eco__160127_',
  'eco__160128_',
  'eco__160129_',
  'eco__160130_',
  'eco__160131_',
  'eco__160132_',
  'eco__160133_',
  'eco__160134_',
  'eco__160135_',
  'eco__160136_',
  'eco__160137_',
  'eco__160138_',
  'eco__160139_',
  'eco__160140_',
  'eco__160141_',
  'eco__160142_',
  'eco__160143_',
  'eco__160144_',
  'eco__160145_',
  'eco__160146_',
  'eco__160147_',
  'eco__160148_',
  'eco__160149_',
  'eco__160150_',
  'eco__160151_',
  'eco__160152_',
  'eco__160153_',
  'eco__160154_',
  'eco__160155_',
  'eco__160156_',
  'eco__160157_',
  'eco__160158_',
  'eco__160159_',
  'eco__160160_',
  'eco__160161_',
  'eco__160162_',
  'eco__160164_',
  'eco__160165_',
  'eco__160344_',
  'eco__160348_',
  'eco__160349_',
  'eco__160350_',
  'eco__160351_',
  'eco__160352_',
  'eco__160354_',
  'eco__160355_',
  'eco__160356_',
  'eco__160357_',
  'eco__160358_',
  'eco__160359_',
  'eco__160360_',
  'eco__160361_',
  'eco__160362_',
  'eco__160363_',
  'eco__160364_',
  'eco__160365_',
  'eco__160366_',
  'eco__160367_',
  'eco__160368_',
  'eco__160369_',
  'eco__160370_',
  'eco__160371_',
  'eco__160372_',
  'eco__160373_',
  'eco__160374_',
  'eco__160375_',
  'eco__160376_',
  'eco__160377_',
  'eco__160381_',
  'eco__160382_',
  'eco__160486_',
  'eco__160487_',
  'eco__160488_',
  'eco__160489_',
  'eco__160490_',
  'eco__160539_',
  'eco__160540_',
  'eco__160541_',
  'eco__160543_',
  'eco__160545_',
  'eco__160547_',
  'eco__160548_',
  'eco__160549_',
  'eco__160651_',
  'eco__160654_',
  'eco__160655_',
  'eco__160656_',
  'eco__160657_',
  'eco__160658_',
  'eco__160659_',
  'eco__160708_',
  'eco__160709_',
  'eco__160710_',
  'eco__160711_',
  'eco__160712_',
  'eco__160713_',
  'eco__160714_',
  'eco__160762_',
  'eco__160763_',
  'eco__160764_',
  'eco__160765_',
  'eco__160766_',
  'eco__160767_',
  'eco__160768_',
  'eco__160815_',
  'eco__160816_',
  'eco__160817_',
  'eco__160818_',
  'eco__160819_',
  'eco__160820_',
  'eco__160821_',
  'eco__160868_',
  'eco__160869_',
  'eco__160870_',
  'eco__160871_',
  'eco__160872_',
  'eco__160873_',
  'eco__160874_',
  'eco__160921_',
  'eco__160922_',
  'eco__160923_',
  'eco__160924_',
  'eco__160925_',
  'eco__160926_',
  'eco__160927_',
  'eco__160975_',
  'eco__160976_',
  'eco__160977_',
  'eco__160978_',
  'eco__160979_',
  'eco__160980_',
  'eco__160981_',
  'eco__161028_',
  'eco__161029_',
  'eco__161030_',
  'eco__161031_',
  'eco__161032_',
  'eco__161033_',
  'eco__161034_',
  'eco__161035_',
  'eco__161037_',
  'eco__161038_',
  'eco__161039_',
  'eco__161040_',
  'eco__161041_',
  'eco__161043_',
  'eco__161044_',
  'eco__161045_',
  'eco__161046_',
  'eco__161047_',
  'eco__161048_',
  'eco__161049_',
  'eco__161050_',
  'eco__161051_',
  'eco__161052_',
  'eco__161053_',
  'eco__161054_',
  'eco__161055_',
  'eco__161056_',
  'eco__161057_',
  'eco__161058_',
  'eco__161059_',
  'eco__161060_',
  'eco__161061_',
  'eco__161062_',
  'eco__161063_',
  'eco__161064_',
  'eco__161065_',
  'eco__161129_',
  'eco__161130_',
  'eco__161131_',
  'eco__161186_',
  'eco__161187_',
  'eco__161188_',
  'eco__161189_',
  'eco__161191_',
  'eco__161192_',
  'eco__161194_',
  'eco__161195_',
  'eco__161196_',
  'eco__161197_',
  'eco__161199_',
  'eco__161200_',
  'eco__161201_',
  'eco__161204_',
  'eco__161205_',
  'eco__161206_',
  'eco__161256_',
  'eco__161257_',
  'eco__161259_',
  'eco__161307_',
  'eco__161308_',
  'eco__161309_',
  'eco__161317_',
  'eco__161318_',
  'eco__161319_',
  'eco__161320_',
  'eco__161321_',
  'eco__161322_',
  'eco__161323_',
  'eco__161324_',
  'eco__161325_',
  'eco__161326_',
  'eco__161327_',
  'eco__161328_',
  'eco__161329_',
  'eco__161330_',
  'eco__161331_',
  'eco__161332_',
  'eco__161333_',
  'eco__161382_',
  'eco__161383_',
  'eco__161384_',
  'eco__161385_',
  'eco__161386_',
  'eco__161387_',
  'eco__161410_',
  'eco__161433_',
  'eco__161435_',
  'eco__161436_',
  'eco__161440_',
  'eco__161441_',
  'eco__161445_',
  'eco__161446_',
  'eco__161447_',
  'eco__161448_',
  'eco__161452_',
  'eco__161453_',
  'eco__161454_',
  'eco__161455_',
  'eco__161456_',
  'eco__161457_',
  'eco__161459_',
  'eco__161460_',
  'eco__161461_',
  'eco__161462_',
  'eco__161463_',
  'eco__161466_',
  'eco__161469_',
  'eco__161470_',
  'eco__161471_',
  'eco__161472_',
  'eco__161473_',
  'eco__161474_',
  'eco__161522_',
  'eco__161523_',
  'eco__161524_',
  'eco__161525_',
  'eco__161526_',
  'eco__161529_',
  'eco__161530_',
  'eco__161531_',
  'eco__161533_',
  'eco__161534_',
  'eco__161535_',
  'eco__161536_',
  'eco__161537_',
  'eco__161538_',
  'eco__161561_',
  'eco__161584_',
  'eco__161585_',
  'eco__161586_',
  'eco__161587_',
  'eco__161588_',
  'eco__161589_',
  'eco__161590_',
  'eco__161591_',
  'eco__161592_',
  'eco__161593_',
  'eco__161594_',
  'eco__161595_',
  'eco__161596_',
  'eco__161643_',
  'eco__161644_',
  'eco__161645_',
  'eco__161646_',
  'eco__161647_',
  'eco__161650_',
  'eco__161651_',
  'eco__161652_',
  'eco__161653_',
  'eco__161654_',
  'eco__161655_',
  'eco__161656_',
  'eco__161657_',
  'eco__161658_',
  'eco__161659_',
  'eco__161660_',
  'eco__161661_',
  'eco__161662_',
  'eco__161667_',
  'eco__161668_',
  'eco__161669_',
  'eco__161670_',
  'eco__161671_',
  'eco__161672_',
  'eco__161673_',
  'eco__161674_',
  'eco__161676_',
  'eco__161700_',
  'eco__161723_',
  'eco__161724_',
  'eco__161725_',
  'eco__161726_',
  'eco__161727_',
  'eco__161728_',
  'eco__161729_',
  'eco__161730_',
  'eco__161731_',
  'eco__161732_',
  'eco__168816_',
  'eco__168817_',
  'eco__168818_',
  'eco__168819_',
  'eco__168820_',
  'eco__168821_',
  'eco__168822_',
  'eco__168823_',
  'eco__168824_',
  'eco__168825_',
  'eco__168826_',
  'eco__168827_',
  'eco__168828_',
  'eco__168829_',
  'eco__168830_',
  'eco__168831_',
  'eco__168832_',
  'eco__168833_',
  'eco__168834_',
  'eco__168835_',
  'eco__168836_',
  'eco__168837_',
  'eco__168838_',
  'eco__168841_',
  'eco__168842_',
  'eco__168845_',
  'eco__168847_',
  'eco__168850_',
  'eco__168852_',
  'eco__168855_',
  'eco__168856_',
  'eco__168857_',
  'eco__168858_',
  'eco__168859_',
  'eco__168860_',
  'eco__168861_',
  'eco__168862_',
  'eco__168863_',
  'eco__168864_',
  'eco__168865_',
  'eco__168866_',
  'eco__168867_',
  'eco__168868_',
  'eco__168869_',
  'eco__168870_',
  'eco__168871_',
  'eco__168872_',
  'eco__168873_',
  'eco__168874_',
  'eco__168875_',
  'eco__168876_',
  'eco__168877_',
  'eco__168878_',
  'eco__168879_',
  'eco__168880_',
  'eco__168881_',
  'eco__168882_',
  'eco__168883_',
  'eco__168884_',
  'eco__168885_',
  'eco__168886_',
  'eco__168887_',
  'eco__168888_',
  'eco__168889_',
  'eco__168890_',
  'eco__168891_',
  'eco__168892_',
  'eco__168893_',
  'eco__168894_',
  'eco__168895_',
  'eco__168896_',
  'eco__168897_',
  'eco__168898_',
  'eco__168899_',
  'eco__168900_',
  'eco__168901_',
  'eco__168902_',
  'eco__168903_',
  'eco__168904_',
  'eco__168905_',
  'eco__168906_',
  'eco__168907_',
  'eco__168908_',
  'eco__168909_',
  'eco__168910_',
  'eco__168911_',
  'eco__168912_',
  'eco__168913_',
  'eco__168914_',
  'eco__168915_',
  'eco__168916_',
  'eco__168917_',
  'eco__168918_',
  'eco__168919_',
  'eco__168920_',
  'eco__168921_',
  'eco__168922_',
  'eco__168923_',
  'eco__168924_',
  'eco__168925_',
  'eco__168926_',
  'eco__168927_',
  'eco__168928_',
  'eco__168929_',
  'eco__168930_',
  'eco__168931_',
  'eco__168932_',
  'eco__168933_',
  'eco__168934_',
  'eco__168935_',
  'eco__168936_',
  'eco__168937_',
  'eco__168938_',
  'eco__168939_',
  'eco__168940_',
  'eco__168941_',
  'eco__168942_',
  'eco__168943_',
  'eco__168944_',
  'eco__168945_',
  'eco__168946_',
  'eco__168947_',
  'eco__168948_',
  'eco__168949_',
  'eco__168950_',
  'eco__168951_',
  'eco__168952_',
  'eco__168953_',
  'eco__168954_',
  'eco__168955_',
  'eco__168956_',
  'eco__168957_',
  'eco__168958_',
  'eco__168959_',
  'eco__168960_',
  'eco__168961_',
  'eco__168962_',
  'eco__168963_',
  'eco__168964_',
  'eco__168965_',
  'eco__168966_',
  'eco__168967_',
  'eco__168968_',
  'eco__168969_',
  'eco__168970_',
  'eco__168971_',
  'eco__168972_',
  'eco__168973_',
  'eco__168974_',
  'eco__168975_',
  'eco__168976_',
  'eco__168977_',
  'eco__168978_',
  'eco__168979_',
  'eco__168980_',
  'eco__168981_',
  'eco__168982_',
  'eco__168983_',
  'eco__168984_',
  'eco__168985_',
  'eco__168986_',
  'eco__168987_',
  'eco__168988_',
  'eco__168989_',
  'eco__168990_',
  'eco__168991_',
  'eco__168992_',
  'eco__168993_',
  'eco__168994_',
  'eco__168995_',
  'eco__168996_',
  'eco__168997_',
  'eco__168998_',
  'eco__168999_',
  'eco__169000_',
  'eco__169001_',
  'eco__169002_',
  'eco__169003_',
  'eco__169004_',
  'eco__169005_',
  'eco__169006_',
  'eco__169007_',
  'eco__169008_',
  'eco__169009_',
  'eco__169010_',
  'eco__169011_',
  'eco__169012_',
  'eco__169013_',
  'eco__169014_',
  'eco__169015_',
  'eco__169016_',
  'eco__169017_',
  'eco__169018_',
  'eco__169019_',
  'eco__169020_',
  'eco__169021_',
  'eco__169022_',
  'eco__169023_',
  'eco__169024_',
  'eco__169025_',
  'eco__169026_',
  'eco__169027_',
  'eco__169028_',
  'eco__169029_',
  'eco__169030_',
  'eco__169031_',
  'eco__169032_',
  'eco__169033_',
  'eco__169034_',
  'eco__169035_',
  'eco__169036_',
  'eco__169037_',
  'eco__169039_',
  'eco__169040_',
  'eco__169042_',
  'eco__169043_',
  'eco__169044_',
  'eco__169045_',
  'eco__169046_',
  'eco__169047_',
  'eco__169048_',
  'eco__169049_',
  'eco__169050_',
  'eco__169051_',
  'eco__169052_',
  'eco__169053_',
  'eco__169054_',
  'eco__169055_',
  'eco__169056_',
  'eco__169057_',
  'eco__169058_',
  'eco__169059_',
  'eco__169060_',
  'eco__169061_',
  'eco__169062_',
  'eco__169063_',
  'eco__169064_',
  'eco__169065_',
  'eco__169066_',
  'eco__169067_',
  'eco__169068_',
  'eco__169069_',
  'eco__169070_',
  'eco__169071_',
  'eco__169072_',
  'eco__169073_',
  'eco__169074_',
  'eco__169075_',
  'eco__169076_',
  'eco__169077_',
  'eco__169078_',
  'eco__169079_',
  'eco__169080_',
  'eco__169081_',
  'eco__169082_',
  'eco__169083_',
  'eco__169084_',
  'eco__169085_',
  'eco__169086_',
  'eco__169088_',
  'eco__169089_',
  'eco__169091_',
  'eco__169092_',
  'eco__169093_',
  'eco__169094_',
  'eco__169095_',
  'eco__169096_',
  'eco__169097_',
  'eco__169098_',
  'eco__169099_',
  'eco__169100_',
  'eco__169101_',
  'eco__169102_',
  'eco__169103_',
  'eco__169104_',
  'eco__169105_',
  'eco__169106_',
  'eco__169107_',
  'eco__169108_',
  'eco__169109_',
  'eco__169110_',
  'eco__169111_',
  'eco__169112_',
  'eco__169113_',
  'eco__169114_',
  'eco__169115_',
  'eco__169116_',
  'eco__169117_',
  'eco__169118_',
  'eco__169119_',
  'eco__169120_',
  'eco__169121_',
  'eco__169122_',
  'eco__169123_',
  'eco__169124_',
  'eco__169125_',
  'eco__169126_',
  'eco__169127_',
  'eco__169128_',
  'eco__169129_',
  'eco__169130_',
  'eco__169131_',
  'eco__169132_',
  'eco__169133_',
  'eco__169134_',
  'eco__169135_',
  'eco__169136_',
  'eco__169137_',
  'eco__169138_',
  'eco__169139_',
  'eco__169141_',
  'eco__169142_',
  'eco__169143_',
  'eco__169144_',
  'eco__169145_',
  'eco__169146_',
  'eco__196999_',
  'eco__197000_',
  'eco__197001_',
  'eco__197002_',
  'eco__197165_',
  'eco__197166_',
  'eco__197167_',
  'eco__197177_',
  'eco__197178_',
  'eco__197179_',
  'eco__197180_',
  'eco__197181_',
  'eco__197182_',
  'eco__197183_',
  'eco__197184_',
  'eco__197185_',
  'eco__197186_',
  'eco__197187_',
  'eco__197188_',
  'eco__197357_',
  'eco__197386_',
  'eco__197387_',
  'eco__197388_',
  'eco__197389_',
  'eco__197390_',
  'eco__197414_',
  'eco__197415_',
  'eco__197416_',
  'eco__197417_',
  'eco__197418_',
  'eco__197419_',
  'eco__197420_',
  'eco__197421_',
  'eco__197422_',
  'eco__197423_',
  'eco__197424_',
  'eco__197425_',
  'eco__198116_',
  'eco__198117_',
  'eco__198118_',
  'eco__198119_',
  'eco__198156_',
  'eco__198171_',
  'eco__198172_',
  'eco__198173_',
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
  # 488 cells left without a load by the patch and removed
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
  '_149553_',
  '_149554_',
  '_149555_',
  '_149559_',
  '_149560_',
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
  '_152269_',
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
  '_160461_',
  '_160462_',
  '_160463_',
  '_160464_',
  '_160467_',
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
  '_160534_',
  '_160535_',
  '_160536_',
  '_160537_',
  '_160538_',
  '_160541_',
  '_160542_',
  '_160543_',
  '_160544_',
  '_160545_',
  '_160546_',
  '_160547_',
  '_160548_',
  '_160549_',
  '_160553_',
  '_160577_',
  '_160601_',
  '_160602_',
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
  '_160616_',
  '_160617_',
  '_160618_',
  '_160619_',
  '_160620_',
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
  '_160708_',
  '_160731_',
  '_160732_',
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
  'place16243',
]
