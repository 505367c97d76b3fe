<?xml version="1.0" encoding="utf-8"?>
<technology>
 <name>masks</name>
 <reader-options>
  <lefdef>
   <layer-map>layer_map('M2 : 20/0';'V2 : 25/0';'M3 : 30/0';'M8 : 80/0')</layer-map>
  </lefdef>
 </reader-options>
</technology>
