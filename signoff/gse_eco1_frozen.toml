# Frozen exceptions of gse_eco1, written by eco/eco1/frozen_except.py from the ECO stage's report
[frozen]
except = [
  # base cells of the old cones, which drive nothing once the new cones take their loads
  '_067108_',
  '_067109_',
  '_081839_',
  '_082530_',
  '_082534_',
  '_082535_',
  '_082537_',
  '_082538_',
  '_082539_',
  '_082540_',
  '_082541_',
  '_082542_',
  '_082543_',
  '_082545_',
  '_082546_',
  '_082547_',
  '_082548_',
  '_082549_',
  '_082550_',
  '_082551_',
  '_082555_',
  '_082556_',
  '_082557_',
  '_082558_',
  '_082559_',
  '_082562_',
  '_082563_',
  '_082564_',
  '_082565_',
  '_082572_',
  '_082577_',
  '_082583_',
  '_082584_',
  '_082585_',
  '_082586_',
  '_082587_',
  '_082588_',
  '_082589_',
  '_082590_',
  '_082591_',
  '_082592_',
  '_082595_',
  '_082596_',
  '_082597_',
  '_082598_',
  '_082608_',
  '_082614_',
  '_082615_',
  '_082616_',
  '_082617_',
  '_082618_',
  '_082619_',
  '_082620_',
  '_082621_',
  '_082622_',
  '_082623_',
  '_082626_',
  '_082627_',
  '_082628_',
  '_082629_',
  '_082640_',
  '_082644_',
  '_082646_',
  '_082647_',
  '_082648_',
  '_082649_',
  '_082650_',
  '_082651_',
  '_082652_',
  '_082654_',
  '_082659_',
  '_082660_',
  '_082661_',
  '_082662_',
  '_082663_',
  '_082664_',
  '_082665_',
  '_082669_',
  '_082670_',
  '_082673_',
  '_082675_',
  '_082676_',
  '_082677_',
  '_082678_',
  '_082679_',
  '_082687_',
  '_082691_',
  '_082693_',
  '_082694_',
  '_082695_',
  '_082696_',
  '_082697_',
  '_082698_',
  '_082699_',
  '_082702_',
  '_082706_',
  '_082707_',
  '_082713_',
  '_082714_',
  '_082715_',
  '_082717_',
  '_082718_',
  '_082724_',
  '_082725_',
  '_082726_',
  '_082727_',
  '_082728_',
  '_082729_',
  '_082732_',
  '_082733_',
  '_082737_',
  '_082738_',
  '_082744_',
  '_082745_',
  '_082746_',
  '_082748_',
  '_082749_',
  '_082754_',
  '_082755_',
  '_082756_',
  '_082757_',
  '_082758_',
  '_082759_',
  '_082762_',
  '_082763_',
  '_082767_',
  '_082768_',
  '_082775_',
  '_082779_',
  '_082780_',
  '_082781_',
  '_082782_',
  '_082783_',
  '_082785_',
  '_082786_',
  '_082787_',
  '_082788_',
  '_082789_',
  '_082790_',
  '_082791_',
  '_082793_',
  '_082794_',
  '_082795_',
  '_082796_',
  '_082800_',
  '_082801_',
  '_082808_',
  '_082812_',
  '_082813_',
  '_082814_',
  '_082815_',
  '_082816_',
  '_082818_',
  '_082819_',
  '_082820_',
  '_082821_',
  '_082822_',
  '_082823_',
  '_082824_',
  '_082826_',
  '_082827_',
  '_082828_',
  '_082829_',
  '_082833_',
  '_082834_',
  '_082840_',
  '_082841_',
  '_082842_',
  '_082844_',
  '_082845_',
  '_082846_',
  '_082847_',
  '_082848_',
  '_082863_',
  '_082864_',
  '_082865_',
  '_082866_',
  '_082867_',
  '_082868_',
  '_082869_',
  '_082870_',
  '_082871_',
  '_082873_',
  '_082874_',
  '_082878_',
  '_082879_',
  '_082880_',
  '_082901_',
  '_082902_',
  '_082903_',
  '_082904_',
  '_082905_',
  '_082906_',
  '_082907_',
  '_082908_',
  '_082909_',
  '_082910_',
  '_082911_',
  '_082913_',
  '_082915_',
  '_082924_',
  '_082925_',
  '_082926_',
  '_082927_',
  '_082928_',
  '_082929_',
  '_082930_',
  '_082931_',
  '_082932_',
  '_082953_',
  '_082954_',
  '_082955_',
  '_082956_',
  '_082957_',
  '_082958_',
  '_082959_',
  '_082960_',
  '_082961_',
  '_082962_',
  '_082963_',
  '_082964_',
  '_082966_',
  '_082968_',
  '_093711_',
  '_093712_',
  '_093713_',
  '_093714_',
  '_093715_',
  '_093716_',
  '_093717_',
  '_093718_',
  '_093719_',
  '_093720_',
  '_093721_',
  '_093722_',
  '_093723_',
  '_098926_',
  '_098927_',
  '_098932_',
  '_098935_',
  '_098936_',
  '_098940_',
  '_098941_',
  '_098945_',
  '_098946_',
  '_098951_',
  '_098954_',
  '_098955_',
  '_098959_',
  '_098960_',
  '_098962_',
  '_098963_',
  '_098964_',
  '_098965_',
  '_098969_',
  '_098970_',
  '_098971_',
  '_098972_',
  '_098973_',
  '_098975_',
  '_098976_',
  '_098977_',
  '_098978_',
  '_098992_',
  '_098993_',
  '_098994_',
  '_098995_',
  '_098996_',
  '_098997_',
  '_098998_',
  '_102155_',
  '_102156_',
  'hold155972',
  'hold156672',
  'load_slew121146',
  'load_slew121147',
  'load_slew122743',
  'load_slew125077',
  'load_slew125078',
  'load_slew125079',
  'rebuffer154207',
  'rebuffer154208',
  'remap135861',
  'remap135862',
  'remap135863',
  'remap135864',
  'remap135910',
  'remap135974',
  'remap135975',
  'remap135999',
  'remap136000',
  'remap136001',
  'remap136002',
  # new flops, each a sink of the clock tree behind the gate copy of its enable
  'u_stream.u_ghost.tdm_third$_DFFE_PP_',
]
