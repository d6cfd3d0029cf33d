cut_segment	net17645	met1	987390	1313250	989231	1313250
disconnect	net17645	_63891_	B
