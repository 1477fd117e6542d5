# Written by scripts/eco_patch.py (make eco-frozen) from the patch of the ECO; do not edit.
[frozen]
start = "build/pnr/results/asap7/spm_cache/base/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "combinational cells of the release 1.0 layout whose function the release 1.1 RTL changes: the patch replaces them and nothing else loads their outputs"
except = [
  "_38075_",
  "_38079_",
  "_38080_",
  "_41003_",
  "_49360_",
  "_49365_",
  "_49372_",
  "_49377_",
  "_49384_",
  "_49389_",
  "_49393_",
  "_49396_",
  "_49400_",
  "_49404_",
  "_49408_",
  "_49410_",
  "_49412_",
  "_49416_",
  "_49418_",
  "_49420_",
  "_49426_",
  "_49430_",
  "_49434_",
  "_49438_",
  "_49442_",
  "_49444_",
  "_49446_",
  "_49448_",
  "_49450_",
  "_49452_",
  "_49455_",
  "_49457_",
  "_49460_",
  "_49463_",
  "_49466_",
  "_49469_",
  "_49477_",
  "_49482_",
  "_49489_",
  "_49494_",
  "_49500_",
  "_49504_",
  "_49508_",
  "_49512_",
  "_49516_",
  "_49520_",
  "_49524_",
  "_49526_",
  "_49528_",
  "_49530_",
  "_49532_",
  "_49534_",
  "_49540_",
  "_49544_",
  "_49548_",
  "_49552_",
  "_49556_",
  "_49558_",
  "_49560_",
  "_49562_",
  "_49564_",
  "_49566_",
  "_49569_",
  "_49571_",
  "_49573_",
  "_49576_",
  "_49579_",
  "_49582_",
  "_49589_",
  "_49596_",
  "_49602_",
  "_49607_",
  "_49613_",
  "_49618_",
  "_49622_",
  "_49626_",
  "_49630_",
  "_49634_",
  "_49638_",
  "_49640_",
  "_49642_",
  "_49644_",
  "_49646_",
  "_49648_",
  "_49654_",
  "_49658_",
  "_49662_",
  "_49666_",
  "_49670_",
  "_49672_",
  "_49675_",
  "_49677_",
  "_49679_",
  "_49681_",
  "_49683_",
  "_49685_",
  "_49687_",
  "_49690_",
  "_49693_",
  "_49696_",
  "_49704_",
  "_49707_",
  "_49711_",
  "_49716_",
  "_49723_",
  "_49727_",
  "_49731_",
  "_49736_",
  "_49740_",
  "_49744_",
  "_49748_",
  "_49750_",
  "_49752_",
  "_49754_",
  "_49756_",
  "_49758_",
  "_49761_",
  "_49764_",
  "_49769_",
  "_49773_",
  "_49777_",
  "_49779_",
  "_49782_",
  "_49785_",
  "_49786_",
  "_49789_",
  "_49792_",
  "_49795_",
  "_49798_",
  "_49801_",
  "_49804_",
  "_49807_",
  "_50074_",
  "_50079_",
  "_50086_",
  "_50091_",
  "_50097_",
  "_50101_",
  "_50105_",
  "_50109_",
  "_50113_",
  "_50117_",
  "_50121_",
  "_50124_",
  "_50126_",
  "_50128_",
  "_50130_",
  "_50132_",
  "_50136_",
  "_50139_",
  "_50142_",
  "_50147_",
  "_50151_",
  "_50153_",
  "_50155_",
  "_50158_",
  "_50160_",
  "_50162_",
  "_50165_",
  "_50168_",
  "_50171_",
  "_50173_",
  "_50176_",
  "_50179_",
  "_50180_",
  "_50190_",
  "_50194_",
  "_50201_",
  "_50206_",
  "_50213_",
  "_50216_",
  "_50220_",
  "_50224_",
  "_50227_",
  "_50231_",
  "_50235_",
  "_50238_",
  "_50240_",
  "_50242_",
  "_50246_",
  "_50248_",
  "_50254_",
  "_50258_",
  "_50262_",
  "_50266_",
  "_50270_",
  "_50272_",
  "_50275_",
  "_50278_",
  "_50280_",
  "_50282_",
  "_50284_",
  "_50286_",
  "_50288_",
  "_50290_",
  "_50293_",
  "_50296_",
  "_50303_",
  "_50308_",
  "_50316_",
  "_50321_",
  "_50327_",
  "_50331_",
  "_50335_",
  "_50339_",
  "_50343_",
  "_50347_",
  "_50351_",
  "_50353_",
  "_50355_",
  "_50357_",
  "_50359_",
  "_50361_",
  "_50365_",
  "_50368_",
  "_50371_",
  "_50376_",
  "_50380_",
  "_50382_",
  "_50385_",
  "_50387_",
  "_50390_",
  "_50393_",
  "_50396_",
  "_50399_",
  "_50403_",
  "_50405_",
  "_50408_",
  "_50411_",
  "_50420_",
  "_50425_",
  "_50430_",
  "_50433_",
  "_50439_",
  "_50443_",
  "_50448_",
  "_50452_",
  "_50456_",
  "_50461_",
  "_50465_",
  "_50467_",
  "_50469_",
  "_50471_",
  "_50473_",
  "_50475_",
  "_50478_",
  "_50482_",
  "_50485_",
  "_50489_",
  "_50493_",
  "_50496_",
  "_50499_",
  "_50502_",
  "_50505_",
  "_50508_",
  "_50512_",
  "_50515_",
  "_50518_",
  "_50521_",
  "_50524_",
  "_50527_",
  "_52058_",
  "_52059_",
  "_52067_",
  "_52068_",
  "_52072_",
  "_52074_",
  "_52075_",
  "_59939_",
  "_59940_",
  "_59943_",
  "_59944_",
  "_60360_",
  "_60365_",
  "_60367_",
  "_60368_",
  "_60470_",
  "_60471_",
  "_64283_",
  "rebuffer13954",
  "rebuffer3894",
  "rebuffer3896",
  "rebuffer3897",
  "rebuffer3898",
  "rebuffer7070",
  "rebuffer7071",
  "rebuffer7072",
  "rebuffer7073",
  "rebuffer7074",
  "rebuffer7075",
  "rebuffer7077",
  "rebuffer7078",
  "rebuffer8361",
  "rebuffer8362",
]
