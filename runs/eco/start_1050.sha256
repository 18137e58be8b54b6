# Released start of the functional ECO, written by make eco-start-digests
64935e36646129722e8bfb55d70d946c26df84b120de85926df4398387e0a526  build/tsu_top/synth/tsu_top.v
2affc01fa3f93dd9d8be423c798ea533908cc088fe7f288b5b4fdee29b838046  build/tsu_top/final/tsu_top.odb
ed0046f263fbe98782c0189336426121efcb84cb74c3b95bd1b2ff59e9be5740  build/tsu_top/final/tsu_top.def
c8caccfcac5f937fdbb6bea777c8663eecaaa3b388143635be0ca0f2ba157f54  build/tsu_top/final/tsu_top.v
9be3986cfefaa8593e6f38b1d9a33a1f845530ccf174865fcc31fcf7265d5eca  build/tsu_top/final/tsu_top.gds
