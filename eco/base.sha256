f5b361121d8ff6bbfdf93c7b0871d6c8f3ff1daa3d1efadf70891da2a455f04c  build/a/final.def
de5fd11ea22ebe2d8ded108a4972e4897a4986966bd4addec3b4138a85bfd8e2  build/b/final.def
